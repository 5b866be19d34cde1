# Protocol models

MURPHI_SOURCE := formal/murphi
MURPHI_OUTPUT := $(BUILD)/murphi
MURPHI_CHECK := sh $(MURPHI_SOURCE)/check.sh

.PHONY: model

model:
	@echo "model: group RMW pipeline"
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/group_rmw.m $(MURPHI_OUTPUT) group_rmw pass
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/group_rmw.m $(MURPHI_OUTPUT) group_rmw_no_write_forward \
	  "update lost or counted twice|drain read differs" FORWARD_WRITE_STAGE=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/group_rmw.m $(MURPHI_OUTPUT) group_rmw_no_retire_forward \
	  "update lost or counted twice|drain read differs" FORWARD_RETIRE_STAGE=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/group_rmw.m $(MURPHI_OUTPUT) group_rmw_no_last_forward \
	  "operand taken from an EBR read that collided" FORWARD_LAST_STAGE=false
	@echo "model: set protocol"
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol pass
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_early_clear \
	  "update of one set lands on partial sums of another" CLEAR_WAITS_FOR_RETIRE=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_no_bank_clear \
	  "update of one set lands on partial sums of another" CLEAR_BANKS_AFTER_CORE_RESET=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_early_flush \
	  "a publish is reachable from every state" FLUSH_WAITS_FOR_PREVIOUS_SET=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_symmetric_hold \
	  "a publish is reachable from every state" HOLD_YOUNGER_SET_ONLY=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_lines_before_start \
	  "request granted for an epoch that has not started" LINES_WAIT_FOR_START=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_early_release \
	  "request into a stripe already released for its own set" EXACT_RELEASE_POSITIONS=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_start_before_cut \
	  "drain read in a stripe before its release is counted" START_WAITS_FOR_CUT=false
	$(MURPHI_CHECK) $(MURPHI_SOURCE)/set_protocol.m $(MURPHI_OUTPUT) set_protocol_aborted_release_kept \
	  "drain read in a stripe before its release is counted" ABORT_DROPS_OWN_RELEASE=false
	@echo "model: all runs passed"
