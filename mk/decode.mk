# Register decode unit testbench

.PHONY: decode-sim decode-sim-bad

DECODE_BUILD := $(BUILD)/decode
DECODE_TB := tb/unit/decode/register_decode_tb.sv

define decode_build
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --build-jobs 2 --top-module register_decode_tb -Wno-fatal -Wno-lint -Wno-style \
		-Mdir $(@D) -o Vregister_decode_tb $(1) $(DECODE_TB) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; rm -f $@; exit 1; }
endef

$(DECODE_BUILD)/sim/Vregister_decode_tb: rtl/top/register_decode.sv $(DECODE_TB) mk/decode.mk
	@echo "decode-sim: building the unit testbench, log $(@D)/build.log"
	$(call decode_build,rtl/top/register_decode.sv)

decode-sim: $(DECODE_BUILD)/sim/Vregister_decode_tb
	@$< | tee $(DECODE_BUILD)/sim/run.log
	@grep -Eq "^[0-9]+ passed, 0 failed$$" $(DECODE_BUILD)/sim/run.log

# Hand accesses to a block that still owes an answer, which must fail the run
$(DECODE_BUILD)/bad/register_decode.sv: rtl/top/register_decode.sv mk/decode.mk
	@mkdir -p $(@D)
	@sed -e 's/rb_valid <= hit & ~owed;/rb_valid <= hit;/' -e 's/(target & owed) == 0;/1'"'"'b1;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "decode-sim-bad: the planted change did not apply"; rm -f $@; exit 1; }

$(DECODE_BUILD)/bad/sim/Vregister_decode_tb: $(DECODE_BUILD)/bad/register_decode.sv $(DECODE_TB)
	@echo "decode-sim-bad: building the unit testbench on a decode without the owed answers"
	$(call decode_build,$<)

decode-sim-bad: $(DECODE_BUILD)/bad/sim/Vregister_decode_tb
	@$< > $(DECODE_BUILD)/bad/sim/run.log 2>&1; true
	@grep -E "^(FAIL|%Error)" $(DECODE_BUILD)/bad/sim/run.log | head -n 5
	@if grep -Eq "^[0-9]+ passed, 0 failed$$" $(DECODE_BUILD)/bad/sim/run.log; then \
		echo "decode-sim-bad: the run passed on the planted fault"; exit 1; fi
	@grep -q "taken for its access" $(DECODE_BUILD)/bad/sim/run.log \
		|| { echo "decode-sim-bad: the decode's own check did not fire"; exit 1; }
	@echo "decode-sim-bad: the planted fault fails the run"
