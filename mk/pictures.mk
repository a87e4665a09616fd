# ----------------------------------------------------------------------------
# pictures.mk    Floorplan pictures and the power grid check
# ----------------------------------------------------------------------------

PICTURES   := build/pictures
GROUTE_LOG ?= build/route/global.log
GRID_DB    ?= $(GRID)

.PHONY: pictures pictures-draw grid-check grid-check-run

# ============================================================================
# Pictures
# ============================================================================
# Both targets draw or check the build as it stands. The databases are given
# to make as old files (-o): an order-only prerequisite alone is still remade
# when its content stamp has changed, and a hand run must not restart the
# flow. A database that is missing fails the run instead of being built.
pictures:
	@$(MAKE) --no-print-directory -o $(PLACED) -o $(GROUTED) pictures-draw

pictures-draw: | $(PLACED) $(GROUTED)
	@for database in $(PLACED) $(GROUTED); do \
	  test -f $$database || { echo "pictures: no $$database, build it first"; exit 1; }; \
	done
	@mkdir -p $(PICTURES)
	$(OPENROAD) -python scripts/unit_cells.py $(PLACED) $(PICTURES)/unit_cells.txt \
	  > $(PICTURES)/unit_cells.log 2>&1 || { tail -3 $(PICTURES)/unit_cells.log; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(PICTURES)/unit_cells.txt runs/place.png
	$(OPENROAD) -python scripts/congestion_map.py $(GROUTED) $(PICTURES)/congestion_grid.txt \
	  runs/congestion.txt $(GROUTE_LOG) \
	  > $(PICTURES)/congestion_map.log 2>&1 || { tail -3 $(PICTURES)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_picture.py $(PICTURES)/congestion_grid.txt runs/congestion.png

# ============================================================================
# Power grid
# ============================================================================
grid-check:
	@$(MAKE) --no-print-directory -o $(GRID) grid-check-run

grid-check-run: | $(GRID)
	@mkdir -p $(PICTURES)
	@GRID_DB=$(GRID_DB) $(OPENROAD) scripts/check_grid.tcl > $(PICTURES)/check_grid.log 2>&1 \
	  && tail -1 $(PICTURES)/check_grid.log \
	  || { grep -E '^(FAIL|grid:)' $(PICTURES)/check_grid.log | head -20; exit 1; }
