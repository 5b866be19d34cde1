# Block RAM declaration for read_slang

# DP16KD is declared only in the Yosys simulation library, so its empty declaration is cut out
# of it for read_slang. A module that Yosys has loaded already reaches read_slang without its
# parameters, which would drop REGMODE_A from the bank EBRs.
EBR_DECLARATION := $(BUILD)/flow/dp16kd_declaration.v

# Write it through a partial file of this shell's own in one recipe line, because the checks of
# make full build it side by side
$(EBR_DECLARATION):
	@mkdir -p $(@D)
	partial=$@.$$$$.partial; \
	{ echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' \
		$(shell yosys-config --datdir 2>/dev/null)/lattice/cells_sim_ecp5.v; } > $$partial; \
	grep -q "parameter REGMODE_A" $$partial || { echo "synth: no DP16KD declaration in the Yosys library"; rm -f $$partial; exit 1; }; \
	mv -f $$partial $@
