# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of the frozen and ECO designs
# ----------------------------------------------------------------------------

HANDOFF_ROOT     := build/handoff
HANDOFF_ECO_DB   := build/kit_eco/final/$(DESIGN).odb
HANDOFF_ECO_GDS  := build/kit_eco/final/$(DESIGN).gds
HANDOFF_KIT_DIR  := build/kit
HANDOFF_SCRIPTS  := flow/handoff.tcl flow/handoff_corner.tcl flow/handoff_sdc.tcl flow/handoff_kit.tcl
HANDOFF_SDC      := constraints/func.sdc constraints/shift.sdc $(SDC)
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_VIEWS    := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v $(DESIGN)_model.sdc \
                    $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef $(DESIGN)_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)

.PHONY: handoff handoff-frozen handoff-eco handoff-check handoff-views

handoff: handoff-frozen handoff-eco handoff-check
handoff-frozen: $(HANDOFF_ROOT)/frozen/views.sha256
handoff-eco:    $(HANDOFF_ROOT)/eco/views.sha256

# ============================================================================
# Content stamps
# ============================================================================
$(HANDOFF_ROOT)/frozen/inputs.sha256: $(FINAL) $(GDS) $(HANDOFF_SCRIPTS) $(HANDOFF_SDC) $(SETTINGS) FORCE
	$(stamp)
$(HANDOFF_ROOT)/eco/inputs.sha256: $(HANDOFF_ECO_DB) $(HANDOFF_ECO_GDS) $(HANDOFF_KIT_DIR)/manifest.txt \
                                   $(HANDOFF_SCRIPTS) $(HANDOFF_SDC) $(SETTINGS) FORCE
	$(stamp)

# ============================================================================
# Views
# ============================================================================
# Arguments: database, layout, output folder, updated kit (empty for the
# platform's own views). The SDC sessions read the SS parasitics.
define handoff_views
	@rm -f $(3)/views.sha256
	@mkdir -p $(3)/logs
	HANDOFF_DB=$(1) HANDOFF_GDS=$(2) HANDOFF_DIR=$(3) HANDOFF_KIT=$(4) \
	  $(OPENROAD) flow/handoff.tcl > $(3)/logs/handoff.log 2>&1 || { tail -3 $(3)/logs/handoff.log; exit 1; }
	@grep "^handoff: " $(3)/logs/handoff.log
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(3)/logs/corner_$$corner.log; \
	  HANDOFF_DB=$(1) HANDOFF_DIR=$(3) HANDOFF_KIT=$(4) HANDOFF_CORNER=$$corner \
	    $(OPENROAD) flow/handoff_corner.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep "^handoff: " $$log; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  log=$(3)/logs/sdc_$$mode.log; \
	  HANDOFF_DB=$(1) HANDOFF_DIR=$(3) HANDOFF_KIT=$(4) HANDOFF_MODE=$$mode \
	    $(OPENROAD) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep "^handoff: " $$log; \
	done
	cd $(3) && sha256sum $(HANDOFF_VIEWS) > views.sha256.new && mv views.sha256.new views.sha256
endef

$(HANDOFF_ROOT)/frozen/views.sha256: $(HANDOFF_ROOT)/frozen/inputs.sha256
	$(call handoff_views,$(FINAL),$(GDS),$(HANDOFF_ROOT)/frozen,)

$(HANDOFF_ROOT)/eco/views.sha256: $(HANDOFF_ROOT)/eco/inputs.sha256
	$(call handoff_views,$(HANDOFF_ECO_DB),$(HANDOFF_ECO_GDS),$(HANDOFF_ROOT)/eco,$(HANDOFF_KIT_DIR))

# The views of any saved database, without rebuilding it, for example
#   make handoff-views HANDOFF_DB=build/ref_final/dedup_engine.odb HANDOFF_DIR=build/handoff/ref
handoff-views:
	$(call handoff_views,$(HANDOFF_DB),$(or $(HANDOFF_GDS),$(HANDOFF_DB:.odb=.gds)),$(HANDOFF_DIR),$(HANDOFF_KIT))

# ============================================================================
# Check
# ============================================================================
handoff-check: $(HANDOFF_ROOT)/frozen/views.sha256 $(HANDOFF_ROOT)/eco/views.sha256
	@failed=0; \
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_ROOT)/frozen --jobs $(THREADS) || failed=1; \
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_ROOT)/eco --kit $(HANDOFF_KIT_DIR) --jobs $(THREADS) \
	  --same-pins-as $(HANDOFF_ROOT)/frozen || failed=1; \
	exit $$failed
