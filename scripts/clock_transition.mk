CLOCK_TRANSITION_DIR ?= build/clock_transition
CLOCK_TRANSITION_ODB ?= $(ECO_WORK)/6_final.odb
CLOCK_TRANSITION_SPEF ?= $(eco_results)/6_final.spef
# the sign-off run of the same database, whose worst slacks the baseline must equal; empty skips the comparison
CLOCK_TRANSITION_SIGNOFF ?= build/signoff/hdr_to_sdr_eco
# Transition at the clock pins in ps, from an ideal edge to the slowest that the SoC may deliver. The high end is
# the specification's 60 ps clock-pin slew at the typical corner, scaled to the other corners as the edge of the
# SDC's BUFx8_ASAP7_75t_L at clk scales.
CLOCK_TRANSITION_LOW ?= 5
CLOCK_TRANSITION_HIGH ?= slow:90 typical:60 fast:45
CLOCK_TRANSITION_JOBS ?= 3
CLOCK_TRANSITION_THREADS ?= 2

transition_corners = slow:SS typical:TT fast:FF
transition_field = $(word $(2),$(subst :, ,$(1)))
transition_high = $(call transition_field,$(filter $(1):%,$(CLOCK_TRANSITION_HIGH)),2)
transition_cases = sdc $(CLOCK_TRANSITION_LOW) $(call transition_high,$(1))
transition_sessions = $(foreach corner,$(transition_corners),$(foreach mode,func shift,\
  $(foreach case,$(call transition_cases,$(call transition_field,$(corner),1)),\
  $(CLOCK_TRANSITION_DIR)/sessions/$(mode)_$(call transition_field,$(corner),1)_$(case).txt)))
transition_openroad = openroad -no_init -exit -threads $(CLOCK_TRANSITION_THREADS)

# OpenSTA takes only the conditional fall arc through a clock gate whose SE or ENA is held at 1, which passes
# no rising edge, so the shift mode would leave every gated register unclocked. The copies of the sequential
# Liberty drop that condition.
transition_seq_copy = $(CLOCK_TRANSITION_DIR)/liberty/$(notdir $(1))
transition_liberty = $(foreach library,$(call handoff_liberty,$(1)),\
  $(if $(findstring _SEQ_,$(library)),$(call transition_seq_copy,$(library)),$(library)))
transition_seq = $(filter $(CLOCK_TRANSITION_DIR)/liberty/%,$(foreach process,SS TT FF,$(call transition_liberty,$(process))))

$(CLOCK_TRANSITION_DIR)/liberty/%.lib: $(handoff_kit)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	@! cmp -s $< $@.new || { echo "clock transition: FAIL, no clock gate condition in $<"; exit 1; }
	mv $@.new $@

.PHONY: clock-transition

clock-transition:
	@test -n "$(handoff_kit)" || { echo "clock transition: FAIL, scripts/handoff.mk is not included"; exit 1; }
	@$(foreach corner,$(transition_corners),test -n "$(call transition_high,$(call transition_field,$(corner),1))" || \
	  { echo "clock transition: FAIL, CLOCK_TRANSITION_HIGH gives no transition at $(call transition_field,$(corner),1)"; exit 1; };)
	rm -rf $(CLOCK_TRANSITION_DIR)/sessions $(CLOCK_TRANSITION_DIR)/sdc $(CLOCK_TRANSITION_DIR)/logs
	mkdir -p $(CLOCK_TRANSITION_DIR)/sessions $(CLOCK_TRANSITION_DIR)/logs
	date +%s > $(CLOCK_TRANSITION_DIR)/logs/start
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CLOCK_TRANSITION_JOBS) $(transition_sessions)
	TRANSITION_STEP=table TRANSITION_OUTPUT=$(CLOCK_TRANSITION_DIR) TRANSITION_ODB=$(CLOCK_TRANSITION_ODB) \
	  TRANSITION_ODB_SHA=$$(sha256sum < $(CLOCK_TRANSITION_ODB) | cut -c1-64) TRANSITION_SPEF=$(CLOCK_TRANSITION_SPEF) \
	  TRANSITION_SIGNOFF=$(CLOCK_TRANSITION_SIGNOFF) TRANSITION_CORNERS="$(transition_corners)" \
	  TRANSITION_CASES="$(foreach corner,$(transition_corners),$(call transition_field,$(corner),1) \
	  {$(call transition_cases,$(call transition_field,$(corner),1))})" tclsh scripts/clock_transition.tcl
	@echo "clock transition: $$(( $$(date +%s) - $$(cat $(CLOCK_TRANSITION_DIR)/logs/start) )) s"

# one session for each mode, corner and case, each with only its corner's Liberty
transition_session_field = $(word $(2),$(subst _, ,$(1)))
transition_process = $(call transition_field,$(filter $(1):%,$(transition_corners)),2)

$(CLOCK_TRANSITION_DIR)/sessions/%.txt: $(transition_seq)
	@echo "clock transition: $*"
	@TRANSITION_STEP=session TRANSITION_OUTPUT=$(CLOCK_TRANSITION_DIR) TRANSITION_ODB=$(CLOCK_TRANSITION_ODB) \
	  TRANSITION_SPEF=$(CLOCK_TRANSITION_SPEF) TRANSITION_SDC=constraints/$(call transition_session_field,$*,1).sdc \
	  TRANSITION_MODE=$(call transition_session_field,$*,1) TRANSITION_CORNER=$(call transition_session_field,$*,2) \
	  TRANSITION_CASE=$(call transition_session_field,$*,3) \
	  TRANSITION_LIBERTY="$(call transition_liberty,$(call transition_process,$(call transition_session_field,$*,2)))" \
	  $(transition_openroad) scripts/clock_transition.tcl > $(CLOCK_TRANSITION_DIR)/logs/$*.log 2>&1 || \
	  { tail -5 $(CLOCK_TRANSITION_DIR)/logs/$*.log; echo "clock transition: FAIL in $*"; exit 1; }
