#!/usr/bin/env python3
import argparse

MIX = [("tielo", "TIELOx1_ASAP7_75t_R"), ("tiehi", "TIEHIx1_ASAP7_75t_R"), ("inv", "INVx1_ASAP7_75t_R"),
       ("buf", "BUFx2_ASAP7_75t_R"), ("nand", "NAND2x1_ASAP7_75t_R"), ("nor", "NOR2x1_ASAP7_75t_R"),
       ("aoi", "AO22x1_ASAP7_75t_R"), ("oai", "OA22x2_ASAP7_75t_R"), ("xor", "XOR2x1_ASAP7_75t_R"),
       ("flop", "SDFHx1_ASAP7_75t_R")]
INPUTS = {"inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "aoi": ["A1", "A2", "B1", "B2"],
          "oai": ["A1", "A2", "B1", "B2"], "xor": ["A", "B"], "flop": ["CLK", "D", "SE", "SI"]}
OUTPUTS = {"inv": "Y", "buf": "Y", "nand": "Y", "nor": "Y", "aoi": "Y", "oai": "Y", "xor": "Y", "flop": "QN"}
ROW = 270

# fixes made of spares, as (spare, pin, net) moved off the ties; outputs are added to nets
FIXES = {
    "used": {"inputs": [("spare_0_nand", "A", "fix_a"), ("spare_1_inv", "A", "fix_nand")],
             "outputs": [("spare_0_nand", "fix_nand"), ("spare_1_inv", "fix_out")],
             "loads": [("fix_a", "logic_5", "Y"), ("fix_out", "logic_7", "A"), ("spare_1_hi", "logic_9", "A")]},
    "dangling": {"inputs": [("spare_0_nand", "A", "fix_a")], "outputs": [], "loads": [("fix_a", "logic_5", "Y")]},
    "open": {"inputs": [("spare_1_xor", "B", None)], "outputs": [], "loads": []},
    "spent": {"inputs": [(f"spare_0_{kind}", "A", f"fix_{kind}") for kind in ("inv", "buf", "nand", "nor", "xor")],
              "outputs": [(f"spare_0_{kind}", f"fix_{kind}_out") for kind in ("inv", "buf", "nand", "nor", "xor")],
              "loads": []},
}


def main():
    parser = argparse.ArgumentParser(description="write a small placed DEF with 1,600 logic cells on 30 x 30 um "
                                                 "and two spare clusters, good, with one fault, or with spares "
                                                 "in use")
    parser.add_argument("fault", choices=["none", "count", "mix", "far", "spread"] + sorted(FIXES))
    parser.add_argument("out")
    fault = parser.parse_args().fault

    components = []
    for index in range(1600):
        x = (index % 40) * 750
        y = (index // 40) * 2 * ROW + ROW
        components.append((f"logic_{index}", "INVx1_ASAP7_75t_R", x, y))
    if fault == "far":
        components.append(("logic_far", "INVx1_ASAP7_75t_R", 80000, 15 * 2 * ROW))
    clusters = [(10000, 54 * ROW), (20000, 54 * ROW)]
    if fault == "count":
        clusters = clusters[:1]
    nets = {}
    for number, (x, y) in enumerate(clusters):
        nets[f"spare_{number}_lo"] = [(f"spare_{number}_tielo", "L")]
        nets[f"spare_{number}_hi"] = [(f"spare_{number}_tiehi", "H")]
        for index, (kind, cell) in enumerate(MIX):
            if fault == "mix" and number == 1 and kind == "nand":
                cell = "NAND2x2_ASAP7_75t_R"
            spread = 15000 if fault == "spread" and number == 1 and kind == "flop" else 0
            components.append((f"spare_{number}_{kind}", cell, x + (index % 5) * 600 + spread, y + (index // 5) * ROW))
            tie = f"spare_{number}_hi" if kind in ("nand", "oai") else f"spare_{number}_lo"
            for pin in INPUTS.get(kind, []):
                nets[tie].append((f"spare_{number}_{kind}", pin))

    fix = FIXES.get(fault, {"inputs": [], "outputs": [], "loads": []})
    for spare, pin, net in fix["inputs"]:
        for members in nets.values():
            if (spare, pin) in members:
                members.remove((spare, pin))
        if net:
            nets.setdefault(net, []).append((spare, pin))
    for spare, net in fix["outputs"]:
        nets.setdefault(net, []).insert(0, (spare, OUTPUTS[spare.split("_")[2]]))
    for net, instance, pin in fix["loads"]:
        nets.setdefault(net, []).append((instance, pin))

    with open(parser.parse_args().out, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN spares_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 100000 40000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell, x, y in components:
            handle.write(f"    - {name} {cell} + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, members in nets.items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            handle.write(f"    - {net} {pins} + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
