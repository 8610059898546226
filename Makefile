PARTITION := nhc_port
TOP := aizpute_nhc
STAGES := synth floorplan pdn place cts route eco swap slew final gds views ci-place
FLOW := $(MAKE) --no-print-directory -f flow/common/flow.mk

.PHONY: all synth floorplan pdn place ci-place
all: place

synth: synth-$(PARTITION) synth-$(TOP)
floorplan: floorplan-$(PARTITION) floorplan-$(TOP)
pdn: pdn-$(PARTITION) pdn-$(TOP)
place: place-$(PARTITION) place-$(TOP)

# CI places the partition only
ci-place: ci-place-$(PARTITION)

# flow stages of each level: synth-LEVEL, floorplan-LEVEL, pdn-LEVEL, place-LEVEL, cts-LEVEL, ci-place-LEVEL
.PHONY: $(foreach stage,$(STAGES),$(stage)-$(PARTITION) $(stage)-$(TOP))
$(addsuffix -$(PARTITION),$(STAGES)): %-$(PARTITION):
	@$(FLOW) LEVEL=$(PARTITION) $*

$(addsuffix -$(TOP),$(STAGES)): %-$(TOP):
	@test -f flow/$(TOP)/config.mk || { echo "$@: the top level has no flow yet (flow/$(TOP)/config.mk is missing)" >&2; exit 1; }
	@$(FLOW) LEVEL=$(TOP) $*

# floorplan and scan targets of a placed level
.PHONY: check-floorplan-$(PARTITION) check-floorplan-$(TOP)
check-floorplan-$(PARTITION) check-floorplan-$(TOP): check-floorplan-%:
	@python3 flow/py/check_floorplan.py --level $*

# protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_FAULT = -e 's/^  FAULT: 0;/  FAULT: $(1);/'
MODEL_SET = -e 's/^  $(1): [0-9]*;/  $(1): $(2);/'
MODEL_COMMA := ,

# $(call model_run,run,model,threads,edits of the model's constants,pass or expected error)
define model_run
	@mkdir -p $(MODEL_BUILD)
	@sed -e '' $(4) model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(if $(strip $(4)),@! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m || { echo "$(1): the edits changed nothing" >&2; exit 1; })
	@rumur --quiet --colour off --threads $(3) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@start=$$(date +%s); $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log); \
	if [ '$(5)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): no error, $$states, $$seconds s"; \
	  else \
	    echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): fails as it must ($(5)), $$states"; \
	else \
	  echo "$(1): did not fail with '$(5)', see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	fi
endef

.PHONY: model model-faults
model:
	$(call model_run,queue_messages,nhc_queue_messages,4,,pass)
	$(call model_run,queue_messages_odd,nhc_queue_messages,4,$(call MODEL_SET,RX_RESETS,0) $(call MODEL_SET,ODD_TLPS,1),pass)
	$(call model_run,retire_pipeline,nhc_retire_pipeline,4,,pass)

# each run changes one rule of the model to a known wrong one and must fail
model-faults:
	$(call model_run,fault_head_on_match,nhc_queue_messages,1,$(call MODEL_FAULT,1),port and drive agree on the CQ head and phase)
	$(call model_run,fault_head_on_match_hang,nhc_queue_messages,1,$(call MODEL_FAULT,1) -e '/^invariant "port and drive agree/$(MODEL_COMMA)/^$$/d',deadlock)
	$(call model_run,fault_drop_halted_descriptor,nhc_queue_messages,1,$(call MODEL_FAULT,2),deadlock)
	$(call model_run,fault_no_phase_check,nhc_queue_messages,1,$(call MODEL_FAULT,3) $(call MODEL_SET,RX_RESETS,0) $(call MODEL_SET,ODD_TLPS,1),port and drive agree on the CQ head and phase)
	$(call model_run,fault_no_position_check,nhc_queue_messages,1,$(call MODEL_FAULT,4) $(call MODEL_SET,RX_RESETS,0) $(call MODEL_SET,ODD_TLPS,1),port and drive agree on the CQ head and phase)
	$(call model_run,fault_no_submitted_check,nhc_queue_messages,1,$(call MODEL_FAULT,5),bank freed before the drive wrote its unit)
	$(call model_run,fault_no_submitted_check_failed_slot,nhc_queue_messages,1,$(call MODEL_FAULT,5) $(call MODEL_SET,RETRY_LIMIT,0),bank freed before the drive wrote its unit)
	$(call model_run,fault_early_restart,nhc_queue_messages,1,$(call MODEL_FAULT,6),entry read of an entry that is not built)
	$(call model_run,fault_one_bit_generation,nhc_queue_messages,1,$(call MODEL_SET,GENERATIONS,2),every unfetched entry names a submitted slot)
	$(call model_run,fault_late_repeat,nhc_queue_messages,1,$(call MODEL_SET,STALE_WINDOW,3),every unfetched entry names a submitted slot)
	$(call model_run,fault_sq_as_deep_as_slots,nhc_queue_messages,1,$(call MODEL_SET,SQ_ENTRIES,2),SQ tail doorbell moves the tail backwards)
	$(call model_run,fault_doorbell_clear_wins,nhc_retire_pipeline,1,$(call MODEL_FAULT,1),deadlock)
	$(call model_run,fault_discard_not_deferred,nhc_retire_pipeline,1,$(call MODEL_FAULT,2),every owned bank is in a slot)
	$(call model_run,fault_descriptor_bypass,nhc_retire_pipeline,1,$(call MODEL_FAULT,3),every owned bank is in a slot)
	$(call model_run,fault_resubmit_at_retire,nhc_retire_pipeline,1,$(call MODEL_FAULT,4),resubmission and submission share an SQ entry)
	$(call model_run,fault_retire_in_enable_cycle,nhc_retire_pipeline,1,$(call MODEL_FAULT,5),port and drive agree on the CQ head and phase)
	$(call model_run,fault_one_bit_generation_pipeline,nhc_retire_pipeline,1,$(call MODEL_SET,GENERATIONS,2),bank freed before the drive wrote its unit)

# Stripe allocation timing of the RTL, judged by a checker and probes that the
# sign-off bench leaves out because they reach inside the design; logs in
# build/allocation_check
.PHONY: allocation-check
allocation-check:
	@python3 flow/py/allocation_check.py --work build/allocation_check --threads 4

# hand-off views of both levels for chip integration, from the routed
# databases in build/ (flow/handoff.mk)
.PHONY: handoff
handoff: handoff-views handoff-readback handoff-reports
	@python3 flow/py/handoff.py $(HANDOFF)

# every level rebuilt to GDS, the signoff command on each, then the project's
# own checks (dft-sim, dft-faults, signoff-scripts), each step as soon as the
# steps that it needs have passed; logs in build/signoff_all
.PHONY: signoff
signoff:
	@python3 flow/py/signoff_all.py

# landing checks, the test command of the README
.PHONY: ci
ci:
	@python3 flow/py/ci.py

# layout picture of a level's database, e.g. make picture-nhc_port STAGE=5_cts
STAGE ?= 4_place
PYTHON_EXE ?= /opt/eda/bin/python3
picture-%:
	@mkdir -p build/$*/reports build/$*/logs
	@PICTURE_ODB=build/$*/$(STAGE).odb PICTURE_BOXES=build/$*/reports/$(STAGE).boxes.csv \
	  openroad -no_init -no_splash -exit flow/common/cell_boxes.tcl > build/$*/logs/$(STAGE).picture.log
	@$(PYTHON_EXE) flow/py/picture.py build/$*/reports/$(STAGE).boxes.csv build/$*/reports/$(STAGE).png 1200
	@echo "picture: build/$*/reports/$(STAGE).png"

# the project's own checks after sign-off: scan shift and four-state reset
# simulations, flat timing and the per-port report
include flow/dft.mk
include flow/signoff.mk
include flow/handoff.mk
