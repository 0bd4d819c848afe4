# Hand-off views of the block

VIEWS_DIR := $(RUN_DIR)/views
LIBERTY_VIEWS := $(foreach corner,slow fast typical,tpa_$(corner)_setup.lib tpa_$(corner)_hold.lib)
VIEW_FILES := tpa.lef tpa.spef $(LIBERTY_VIEWS) tpa.v tpa.gds tpa_func.sdc tpa_scan_shift.sdc
VIEWS_LEF_INPUTS := $(RUN_DIR)/final.odb $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scripts/util.tcl \
  $(FLOW_DIR)/scripts/write_lef.tcl $(FLOW_DIR)/scripts/check_reserved_tracks.tcl
VIEWS_SPEF_INPUTS := $(RUN_DIR)/final.odb $(FLOW_DIR)/scripts/write_spef.tcl
VIEWS_LIBERTY_INPUTS := $(RUN_DIR)/final.odb $(VIEWS_DIR)/tpa.spef $(FLOW_DIR)/settings.tcl \
  $(FLOW_DIR)/constraints/tpa_views.sdc $(FLOW_DIR)/constraints/tpa_func.sdc \
  $(FLOW_DIR)/scripts/write_liberty.tcl $(FLOW_DIR)/scripts/clock_pin_load.tcl $(FLOW_DIR)/scripts/derate_liberty.py \
  /opt/signoff/sdc.tcl
VIEWS_SDC_INPUTS := $(RUN_DIR)/final.odb $(VIEWS_DIR)/tpa.spef $(FLOW_DIR)/settings.tcl \
  $(FLOW_DIR)/constraints/tpa_func.sdc $(FLOW_DIR)/constraints/tpa_scan_shift.sdc /opt/signoff/sdc.tcl \
  $(FLOW_DIR)/scripts/write_handoff_sdc.tcl $(FLOW_DIR)/scripts/check_handoff_sdc.tcl

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

$(RUN_DIR)/views_lef.sum: $(RUN_DIR)/final.odb
$(RUN_DIR)/views_spef.sum: $(RUN_DIR)/final.odb
$(RUN_DIR)/views_liberty.sum: $(VIEWS_DIR)/tpa.spef
$(RUN_DIR)/views_sdc.sum: $(VIEWS_DIR)/tpa.spef

# Abstract with the reserved M7 tracks open
# A LEF that fails the track check is removed, so that the next run writes it again.
$(VIEWS_DIR)/tpa.lef: $(RUN_DIR)/views_lef.sum
	$(OPENROAD) $(FLOW_DIR)/scripts/write_lef.tcl 2>&1 | tee $(LOG_DIR)/views_lef.log
	@test -s $@ -a $@ -nt $<
	$(OPENROAD) $(FLOW_DIR)/scripts/check_reserved_tracks.tcl 2>&1 | tee $(LOG_DIR)/check_reserved_tracks.log \
	  || { rm -f $@; exit 1; }

# Parasitics
# Every session here reads the whole block, so each waits for the one before.
$(VIEWS_DIR)/tpa.spef: $(RUN_DIR)/views_spef.sum | $(VIEWS_DIR)/tpa.lef
	$(OPENROAD) $(FLOW_DIR)/scripts/write_spef.tcl 2>&1 | tee $(LOG_DIR)/views_spef.log
	@test -s $@ -a $@ -nt $<

# Setup and hold views, one corner a session
# The tables and the clock pins are timed in two sessions, since the clock pins' timing
# replaces the clock nets' parasitics. A failed write leaves neither view behind.
derate_views = python3 $(FLOW_DIR)/scripts/derate_liberty.py $(RUN_DIR)/tpa_$(1)_model.lib \
  $(RUN_DIR)/tpa_$(1)_timing_plain.txt $(RUN_DIR)/tpa_$(1)_timing_derated.txt $(RUN_DIR)/tpa_$(1)_clock_pin_load.txt \
  $(VIEWS_DIR)/tpa_$(1)_setup.lib $(VIEWS_DIR)/tpa_$(1)_hold.lib 2>&1 | tee $(LOG_DIR)/views_$(1)_derate.log \
  || { rm -f $(VIEWS_DIR)/tpa_$(1)_setup.lib $(VIEWS_DIR)/tpa_$(1)_hold.lib; exit 1; }
$(VIEWS_DIR)/tpa_slow_setup.lib $(VIEWS_DIR)/tpa_slow_hold.lib &: $(RUN_DIR)/views_liberty.sum
	CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/write_liberty.tcl 2>&1 | tee $(LOG_DIR)/views_slow.log
	CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/clock_pin_load.tcl 2>&1 | tee $(LOG_DIR)/views_slow_clock_pins.log
	$(call derate_views,slow)
	@test -s $(VIEWS_DIR)/tpa_slow_setup.lib -a $(VIEWS_DIR)/tpa_slow_setup.lib -nt $< \
	  -a -s $(VIEWS_DIR)/tpa_slow_hold.lib -a $(VIEWS_DIR)/tpa_slow_hold.lib -nt $<

$(VIEWS_DIR)/tpa_fast_setup.lib $(VIEWS_DIR)/tpa_fast_hold.lib &: $(RUN_DIR)/views_liberty.sum | $(VIEWS_DIR)/tpa_slow_setup.lib
	CORNER=fast $(OPENROAD) $(FLOW_DIR)/scripts/write_liberty.tcl 2>&1 | tee $(LOG_DIR)/views_fast.log
	CORNER=fast $(OPENROAD) $(FLOW_DIR)/scripts/clock_pin_load.tcl 2>&1 | tee $(LOG_DIR)/views_fast_clock_pins.log
	$(call derate_views,fast)
	@test -s $(VIEWS_DIR)/tpa_fast_setup.lib -a $(VIEWS_DIR)/tpa_fast_setup.lib -nt $< \
	  -a -s $(VIEWS_DIR)/tpa_fast_hold.lib -a $(VIEWS_DIR)/tpa_fast_hold.lib -nt $<

$(VIEWS_DIR)/tpa_typical_setup.lib $(VIEWS_DIR)/tpa_typical_hold.lib &: $(RUN_DIR)/views_liberty.sum | $(VIEWS_DIR)/tpa_fast_setup.lib
	CORNER=typical $(OPENROAD) $(FLOW_DIR)/scripts/write_liberty.tcl 2>&1 | tee $(LOG_DIR)/views_typical.log
	CORNER=typical $(OPENROAD) $(FLOW_DIR)/scripts/clock_pin_load.tcl 2>&1 | tee $(LOG_DIR)/views_typical_clock_pins.log
	$(call derate_views,typical)
	@test -s $(VIEWS_DIR)/tpa_typical_setup.lib -a $(VIEWS_DIR)/tpa_typical_setup.lib -nt $< \
	  -a -s $(VIEWS_DIR)/tpa_typical_hold.lib -a $(VIEWS_DIR)/tpa_typical_hold.lib -nt $<

# Netlist and layout as the finish stage gives them
$(RUN_DIR)/final.v: $(RUN_DIR)/final.odb ;

$(VIEWS_DIR)/tpa.v: $(RUN_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tpa.gds: $(RUN_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode with the port budgets resolved
# The committed constraints count each budget from the register nearest the mean
# clock arrival, which the sign-off installation's sdc.tcl finds on reading. Each
# mode is read on the final database at SS and written out as the timer holds it,
# so that every budget names its register, and is then read alone on the netlist,
# where it must give the same slacks.
$(VIEWS_DIR)/tpa_func.sdc $(VIEWS_DIR)/tpa_scan_shift.sdc: $(VIEWS_DIR)/tpa_%.sdc: $(RUN_DIR)/views_sdc.sum | $(VIEWS_DIR)/tpa_typical_setup.lib
	DESIGN=tpa MODE=$* ODB=$(RUN_DIR)/final.odb SPEF=$(VIEWS_DIR)/tpa.spef SDC_OUT=$@ \
	  $(OPENROAD) $(FLOW_DIR)/scripts/write_handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/views_sdc_$*.log
	DESIGN=tpa SDC=$@ NETLIST=$(RUN_DIR)/final.v SPEF=$(VIEWS_DIR)/tpa.spef \
	  sta -no_init -no_splash -exit $(FLOW_DIR)/scripts/check_handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/check_sdc_$*.log \
	  || { rm -f $@; exit 1; }
	@test -s $@ -a $@ -nt $<
