# ----------------------------------------------------------------------------
# kit.mk    Kit views under the late design-rule release
# ----------------------------------------------------------------------------

KIT_VIEWS  := build/kit/manifest.txt
KIT_INPUTS := $(shell $(PYTHON_EXE) scripts/kit_update.py --inputs 2>/dev/null)

.PHONY: kit kit-check kit-test
kit: $(KIT_VIEWS)

# The generator lists what it reads, so the stamp covers the kit's views and
# the flow settings that name them
build/kit/inputs.sha256: scripts/kit_update.py $(KIT_INPUTS) FORCE
	$(stamp)

# The manifest is written last, so it stands for a complete set of views
$(KIT_VIEWS): build/kit/inputs.sha256
	$(PYTHON_EXE) scripts/kit_update.py --out build/kit

# Each view that a stage names comes with the manifest
build/kit/rcx_patterns.rules $(foreach vt,R L SL,build/kit/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef): $(KIT_VIEWS) ;

kit-check: $(KIT_VIEWS)
	$(PYTHON_EXE) scripts/check_kit_update.py --views build/kit

kit-test:
	python3 -m pytest -q tests/test_kit_update.py
