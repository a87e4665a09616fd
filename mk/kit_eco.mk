# ----------------------------------------------------------------------------
# kit_eco.mk    Kit-update ECO on the frozen final database
# ----------------------------------------------------------------------------

# The frozen final database is the input. KIT_ECO_INPUT may name a copy of
# it instead, which keeps make away from the frozen stages.
KIT_ECO_INPUT ?= $(FINAL)
KIT_ECO       := build/kit_eco
KIT_ECO_KIT       := build/kit
KIT_ECO_FINAL := $(KIT_ECO)/final/$(DESIGN).odb
KIT_ECO_GDS   := $(KIT_ECO)/final/$(DESIGN).gds

KIT_ECO_TCL   := flow/kit_eco_common.tcl flow/edits.tcl flow/keepout.tcl flow/kit_eco_load.tcl flow/gate_view.tcl $(SETTINGS)
KIT_ECO_LEFS := $(foreach vt,R L SL,$(KIT_ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The kit's manifest is written last and holds the hash of every view, so it
# stands for all of them in the stamps
KIT_ECO_VIEWS := $(KIT_ECO_KIT)/manifest.txt
KIT_ECO_RULES     := $(KIT_ECO_KIT)/rcx_patterns.rules
KIT_ECO_FROZEN_RULES  := $(KIT)/rcx_patterns.rules

KIT_ECO_ENV   := KIT_ECO_INPUT=$(KIT_ECO_INPUT) KIT_DIR=$(KIT_ECO_KIT) KIT_ECO_DIR=$(KIT_ECO)

# Report sessions are single-threaded for the most part, so several can run
# side by side (make -j3) within the same thread budget
KIT_ECO_REPORT_OPENROAD ?= THREADS=1 openroad -exit -no_init -threads 1

.PHONY: kit-eco kit-eco-reports kit-eco-clean
kit-eco: $(KIT_ECO_GDS) kit-eco-reports

# ============================================================================
# Content stamps
# ============================================================================
$(KIT_ECO)/cells/inputs.sha256: $(KIT_ECO_INPUT) flow/kit_eco_cells.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) FORCE
	$(stamp)
$(KIT_ECO)/clock/inputs.sha256: $(KIT_ECO)/cells/$(DESIGN).odb $(KIT_ECO)/cells/updated.spef flow/kit_eco_clock.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) $(SDC) FORCE
	$(stamp)
$(KIT_ECO)/setup/inputs.sha256: $(KIT_ECO)/clock/$(DESIGN).odb $(KIT_ECO)/cells/updated.spef flow/kit_eco_setup.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) $(SDC) FORCE
	$(stamp)
$(KIT_ECO)/hold/inputs.sha256: $(KIT_ECO)/setup/$(DESIGN).odb $(KIT_ECO)/cells/updated.spef flow/kit_eco_hold.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) $(SDC) FORCE
	$(stamp)
$(KIT_ECO)/route/inputs.sha256: $(KIT_ECO)/hold/$(DESIGN).odb flow/kit_eco_route.tcl $(KIT_ECO_TCL) FORCE
	$(stamp)
$(KIT_ECO)/trim/inputs.sha256: $(KIT_ECO)/route/$(DESIGN).odb $(KIT_ECO)/route/updated.spef flow/kit_eco_trim.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) $(SDC) FORCE
	$(stamp)
$(KIT_ECO)/shift/inputs.sha256: $(KIT_ECO)/route/$(DESIGN).odb $(KIT_ECO)/route/updated.spef $(KIT_ECO)/trim/swaps.txt flow/kit_eco_shift.tcl flow/hold_twins.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) constraints/shift.sdc FORCE
	$(stamp)
$(KIT_ECO)/final/inputs.sha256: $(KIT_ECO)/route/$(DESIGN).odb $(KIT_ECO)/trim/swaps.txt $(KIT_ECO)/shift/swaps.txt flow/kit_eco_final.tcl flow/kit_eco_views.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) $(KIT_ECO_RULES) $(SDC) FORCE
	$(stamp)
$(KIT_ECO)/final/gds.sha256: $(KIT_ECO_FINAL) scripts/stream_gds.py $(KIT_ECO_LEFS) FORCE
	$(stamp)

# Parasitics of the frozen and of the final database on the kit's own rules
# and on the updated ones, for the reports
$(KIT_ECO)/before/kit.sha256: $(KIT_ECO_INPUT) $(KIT_ECO_FROZEN_RULES) flow/extract.tcl FORCE
	$(stamp)
$(KIT_ECO)/before/updated.sha256: $(KIT_ECO_INPUT) $(KIT_ECO_RULES) flow/extract.tcl FORCE
	$(stamp)
$(KIT_ECO)/after/kit.sha256: $(KIT_ECO_FINAL) $(KIT_ECO_FROZEN_RULES) flow/extract.tcl FORCE
	$(stamp)

# ============================================================================
# Stages
# ============================================================================
$(KIT_ECO)/cells/$(DESIGN).odb: $(KIT_ECO)/cells/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_cells.tcl > $(KIT_ECO)/cells/cells.log 2>&1 || { tail -3 $(KIT_ECO)/cells/cells.log; exit 1; }

$(KIT_ECO)/clock/$(DESIGN).odb: $(KIT_ECO)/clock/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_clock.tcl > $(KIT_ECO)/clock/clock.log 2>&1 || { tail -3 $(KIT_ECO)/clock/clock.log; exit 1; }

$(KIT_ECO)/setup/$(DESIGN).odb: $(KIT_ECO)/setup/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_setup.tcl > $(KIT_ECO)/setup/setup.log 2>&1 || { tail -3 $(KIT_ECO)/setup/setup.log; exit 1; }

$(KIT_ECO)/hold/$(DESIGN).odb: $(KIT_ECO)/hold/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_hold.tcl > $(KIT_ECO)/hold/hold.log 2>&1 || { tail -3 $(KIT_ECO)/hold/hold.log; exit 1; }

$(KIT_ECO)/route/$(DESIGN).odb: $(KIT_ECO)/route/inputs.sha256
	$(call route_sessions,$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_route.tcl,$(KIT_ECO)/route/drc)

$(KIT_ECO)/trim/swaps.txt: $(KIT_ECO)/trim/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_trim.tcl > $(KIT_ECO)/trim/trim.log 2>&1 || { tail -3 $(KIT_ECO)/trim/trim.log; exit 1; }

$(KIT_ECO)/shift/swaps.txt: $(KIT_ECO)/shift/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_shift.tcl > $(KIT_ECO)/shift/shift.log 2>&1 || { tail -3 $(KIT_ECO)/shift/shift.log; exit 1; }

$(KIT_ECO_FINAL): $(KIT_ECO)/final/inputs.sha256
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_final.tcl > $(KIT_ECO)/final/final.log 2>&1 || { tail -3 $(KIT_ECO)/final/final.log; exit 1; }
	$(KIT_ECO_ENV) $(OPENROAD) flow/kit_eco_views.tcl > $(KIT_ECO)/final/views.log 2>&1 || { tail -3 $(KIT_ECO)/final/views.log; exit 1; }

# Parasitics of the databases that the repair and check stages read
define kit_eco_extraction
	EXTRACT_DB=$(2) EXTRACT_RULES=$(3) EXTRACT_SPEF=$(1) $(OPENROAD) flow/extract.tcl > $(1).log 2>&1 || { tail -3 $(1).log; exit 1; }
endef

define kit_eco_stage_parasitics
$(KIT_ECO)/$(1)/updated.sha256: $(KIT_ECO)/$(1)/$(DESIGN).odb $(KIT_ECO_RULES) flow/extract.tcl FORCE
	$$(stamp)
$(KIT_ECO)/$(1)/updated.spef: $(KIT_ECO)/$(1)/updated.sha256
	$$(call kit_eco_extraction,$$@,$(KIT_ECO)/$(1)/$(DESIGN).odb,$(KIT_ECO_RULES))
endef
$(foreach stage,cells route,$(eval $(call kit_eco_stage_parasitics,$(stage))))

$(KIT_ECO)/before/kit.spef: $(KIT_ECO)/before/kit.sha256
	$(call kit_eco_extraction,$@,$(KIT_ECO_INPUT),$(KIT_ECO_FROZEN_RULES))
$(KIT_ECO)/before/updated.spef: $(KIT_ECO)/before/updated.sha256
	$(call kit_eco_extraction,$@,$(KIT_ECO_INPUT),$(KIT_ECO_RULES))
$(KIT_ECO)/after/kit.spef: $(KIT_ECO)/after/kit.sha256
	$(call kit_eco_extraction,$@,$(KIT_ECO_FINAL),$(KIT_ECO_FROZEN_RULES))

# The cells of the kit's LEF, without the banned ones, and the kit's GDS
$(KIT_ECO_GDS): $(KIT_ECO)/final/gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py --def $(KIT_ECO)/final/$(DESIGN).def --top $(DESIGN) \
	  --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_ECO_LEFS) \
	        $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	        $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	  --black-box fakeram_256x128 fakeram7_64x256 \
	  --out $@ > $(KIT_ECO)/final/stream.log 2>&1 || { tail -3 $(KIT_ECO)/final/stream.log; exit 1; }

# ============================================================================
# Reports
# ============================================================================
# One session for each mode and corner, on the kit's extraction and on the
# updated one. The frozen database is timed with the frozen flow's views.
$(KIT_ECO)/reports/scripts.sha256: flow/kit_eco_timing.tcl $(KIT_ECO_TCL) $(KIT_ECO_VIEWS) constraints/func.sdc constraints/shift.sdc $(SDC) FORCE
	$(stamp)

define kit_eco_report
$(KIT_ECO)/reports/$(1)_$(2)_$(3)_$(4).rpt: $(5) $(6) $(KIT_ECO)/reports/scripts.sha256
	$(KIT_ECO_ENV) KIT_ECO_DB=$(5) KIT_ECO_SPEF=$(6) KIT_ECO_MODE=$(3) KIT_ECO_CORNER=$(4) KIT_ECO_VIEWS=$(7) \
	  KIT_ECO_REPORT=$$@ $(KIT_ECO_REPORT_OPENROAD) flow/kit_eco_timing.tcl > $$@.log 2>&1 || { tail -3 $$@.log; exit 1; }
endef

KIT_ECO_REPORTS :=
$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call kit_eco_report,before,kit,$(mode),$(corner),$(KIT_ECO_INPUT),$(KIT_ECO)/before/kit.spef,frozen)) \
  $(eval $(call kit_eco_report,before,updated,$(mode),$(corner),$(KIT_ECO_INPUT),$(KIT_ECO)/before/updated.spef,frozen)) \
  $(eval $(call kit_eco_report,after,kit,$(mode),$(corner),$(KIT_ECO_FINAL),$(KIT_ECO)/after/kit.spef,kit)) \
  $(eval $(call kit_eco_report,after,updated,$(mode),$(corner),$(KIT_ECO_FINAL),$(KIT_ECO)/final/$(DESIGN).spef,kit)) \
  $(eval KIT_ECO_REPORTS += $(foreach stage,before_kit before_updated after_kit after_updated,\
    $(KIT_ECO)/reports/$(stage)_$(mode)_$(corner).rpt))))

# The final SPEF comes with the final database
$(KIT_ECO)/final/$(DESIGN).spef: $(KIT_ECO_FINAL)

# The summary fails when a target is missed on the updated extraction
kit-eco-reports: $(KIT_ECO_REPORTS)
	tclsh flow/kit_eco_summary.tcl $(KIT_ECO)

kit-eco-clean:
	rm -rf $(KIT_ECO)
