# Register decode unit testbench

.PHONY: decode-sim decode-sim-bad decode-proof decode-proof-bad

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

# Prove with three blocks and a short time-out, then with the top level's seven blocks and 1,024 cycles
decode-proof:
	@rm -rf $(DECODE_BUILD)/proof && mkdir -p $(DECODE_BUILD)/proof
	@cp formal/decode/decode.sby formal/decode/decode_harness.sv rtl/top/register_decode.sv $(DECODE_BUILD)/proof/
	@echo "decode-proof: answers against accesses, log $(DECODE_BUILD)/proof/run.log"
	@cd $(DECODE_BUILD)/proof && timeout 900 sby -f decode.sby prove full > run.log 2>&1; \
		status=$$?; grep -E "summary: engine|DONE" run.log; \
		passed=$$(grep -c "DONE (PASS, rc=0)" run.log); \
		echo "$$passed passed, $$((2 - passed)) failed"; test $$status -eq 0 && test $$passed -eq 2

# The planted decode must fail the answer check
decode-proof-bad: $(DECODE_BUILD)/bad/register_decode.sv
	@rm -rf $(DECODE_BUILD)/proof-bad && mkdir -p $(DECODE_BUILD)/proof-bad
	@cp formal/decode/decode.sby formal/decode/decode_harness.sv $(DECODE_BUILD)/proof-bad/
	@cp $< $(DECODE_BUILD)/proof-bad/register_decode_bad.sv
	@echo "decode-proof-bad: the proof on a decode without the owed answers, log $(DECODE_BUILD)/proof-bad/run.log"
	@cd $(DECODE_BUILD)/proof-bad && timeout 900 sby -f decode.sby bad > run.log 2>&1; true
	@grep -E "failed assertion|DONE" $(DECODE_BUILD)/proof-bad/run.log || true
	@grep -q "DONE (FAIL, rc=2)" $(DECODE_BUILD)/proof-bad/run.log \
		&& grep -q "failed assertion decode_harness" $(DECODE_BUILD)/proof-bad/run.log \
		|| { echo "decode-proof-bad: the proof did not fail on an assertion"; exit 1; }
	@echo "decode-proof-bad: the planted fault fails the proof"
