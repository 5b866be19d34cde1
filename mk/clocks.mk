# Clock crossings

.PHONY: crosscheck

# Compare every crossing in the synthesized netlist with the table of the clock plan
crosscheck: $(NETLIST)
	$(PYTHON) scripts/check_crossings.py --self-test --netlist $(NETLIST) --top $(TOP)
	$(PYTHON) scripts/check_crossings.py --netlist $(NETLIST) --top $(TOP)
