#!/usr/bin/env python3
import argparse

MIX = [("tielo", "TIELOx1_ASAP7_75t_R"), ("tiehi", "TIEHIx1_ASAP7_75t_R"), ("inv", "INVx1_ASAP7_75t_R"),
       ("buf", "BUFx2_ASAP7_75t_R"), ("nand", "NAND2x1_ASAP7_75t_R"), ("nor", "NOR2x1_ASAP7_75t_R"),
       ("aoi", "AO22x1_ASAP7_75t_R"), ("oai", "OA22x2_ASAP7_75t_R"), ("xor", "XOR2x1_ASAP7_75t_R"),
       ("flop", "SDFHx1_ASAP7_75t_R")]
ROW = 270


def main():
    parser = argparse.ArgumentParser(description="write a small placed DEF with 1,600 logic cells on 30 x 30 um "
                                                 "and two spare clusters, good or with one fault")
    parser.add_argument("fault", choices=["none", "count", "mix", "far", "spread"])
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
    for number, (x, y) in enumerate(clusters):
        for index, (kind, cell) in enumerate(MIX):
            if fault == "mix" and number == 1 and kind == "nand":
                cell = "NAND2x2_ASAP7_75t_R"
            spread = 15000 if fault == "spread" and number == 1 and kind == "flop" else 0
            components.append((f"spare_{number}_{kind}", cell, x + (index % 5) * 600 + spread, y + (index // 5) * ROW))

    with open(parser.parse_args().out, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN spares_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 100000 40000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell, x, y in components:
            handle.write(f"    - {name} {cell} + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
