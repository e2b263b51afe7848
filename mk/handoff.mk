.PHONY: chain-list scan-trace

# every chain of the top as the tester sees it, for pattern generation
chain-list: $(TOP)/6_final.odb $(LANE)/6_final.odb scripts/chain_list.py
	python3 scripts/chain_list.py --top-chains $(TOP)/scan_chains.txt --top-lockups $(TOP)/scan_lockups.txt \
	  --lane-chains $(LANE)/scan_chains.txt --top-netlist $(TOP)/6_final.v --out $(TOP)/scan_chains_ports.txt

# every chain traced through the final netlists of both levels, against the chain list
scan-trace: chain-list scripts/trace_chains.py scripts/netlist.py
	python3 scripts/trace_chains.py --chains $(TOP)/scan_chains_ports.txt --netlist $(TOP)/6_final.v \
	  --lane-netlist $(LANE)/6_final.v --kit $(KIT)
