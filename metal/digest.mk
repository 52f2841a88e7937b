# ==============================================================================
#  digest.mk : base-layer digest and mask checks, metal-only releases
# ==============================================================================

METAL        := build/metal
METAL_DIGEST := metal/base_digest.txt
METAL_FINAL  ?= $(METAL)/final
BASE_DIGEST   = $(or $(PYTHON_EXE),python3) metal/base_digest.py

# ------------------------------------------------------------------------------
#  Digest
# ------------------------------------------------------------------------------

# The committed digest is written once, from the released layout named on
# the command line, and never from whatever the flow last built.
metal-digest:
	@test -n "$(DIGEST_DEF)" && test -n "$(DIGEST_GDS)" && test -n "$(DIGEST_SOURCE)" \
	    || { echo "metal-digest: give DIGEST_DEF, DIGEST_GDS and DIGEST_SOURCE"; exit 1; }
	$(BASE_DIGEST) write --def $(DIGEST_DEF) --gds $(DIGEST_GDS) --source "$(DIGEST_SOURCE)" --out $(METAL_DIGEST)

.PHONY: metal-digest

# ------------------------------------------------------------------------------
#  Base layers of the rebuilt layout
# ------------------------------------------------------------------------------

METAL_BASE     := $(METAL)/base
METAL_BASE_BAD := $(METAL)/base-bad
BASE_DEF       := $(SPARE_FLOW)/finish/pcr.def
BASE_GDS       := $(SPARE_FLOW)/finish/pcr.gds

# $(call base_check,DEF,GDS,LOG): the differences and the verdict, and the
# status of the check
base_check = $(BASE_DIGEST) check --def $(1) --gds $(2) --digest $(METAL_DIGEST) > $(3) 2>&1; \
	status=$$?; sed -n '/^info:/!p' $(3) | tail -n 20; test $$status = 0

metal-base-check: $(BASE_DEF) $(BASE_GDS)
	@mkdir -p $(METAL_BASE)
	@$(call base_check,$(BASE_DEF),$(BASE_GDS),$(METAL_BASE)/check.txt)

# the first logic cell of COMPONENTS, moved right by one site (0.46 um)
move_cell = /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && !done && $$1 == "-" && $$3 ~ /^sky130_fd_sc_hd__/ && $$3 !~ /__(fill|decap|tapvpwrvgnd|diode)_/ { \
	    for (i = 4; i < NF; i++) if ($$i == "PLACED" && $$(i + 1) == "(") { \
	        print $$2, $$3, $$(i + 2), $$(i + 3) > moved; $$(i + 2) += 460; done = 1; break } } \
	{ print }

# The rebuilt GDS is kept, so the check can fail on the moved cell's row
# alone. A check that fails for any other reason does not count.
metal-base-bad: $(BASE_DEF) $(BASE_GDS)
	@mkdir -p $(METAL_BASE_BAD)
	@rm -f $(METAL_BASE_BAD)/moved.txt
	@awk -v moved=$(METAL_BASE_BAD)/moved.txt '$(move_cell)' $(BASE_DEF) > $(METAL_BASE_BAD)/pcr.def
	@! cmp -s $(BASE_DEF) $(METAL_BASE_BAD)/pcr.def || { echo "metal-base-bad: no cell moved"; exit 1; }
	@read cell master x y < $(METAL_BASE_BAD)/moved.txt; \
	echo "metal-base-bad: $$cell ($$master) moved from x $$x to $$((x + 460)) in row $$y"; \
	if $(call base_check,$(METAL_BASE_BAD)/pcr.def,$(BASE_GDS),$(METAL_BASE_BAD)/check.txt); then \
	    echo "metal-base-bad: a moved cell passed"; exit 1; \
	fi; \
	grep -q "^row $$y: " $(METAL_BASE_BAD)/check.txt || { echo "metal-base-bad: row $$y not named"; exit 1; }; \
	echo "metal-base-bad: failed as it must"

.PHONY: metal-base-check metal-base-bad

# ------------------------------------------------------------------------------
#  Masks of a metal-only release
# ------------------------------------------------------------------------------

METAL_MASKS     := $(METAL)/masks
METAL_MASKS_BAD := $(METAL)/masks-bad

# $(call mask_check,DEF,GDS,FOLDER): the differences, the changed masks and
# the verdict, and the status of the check
mask_check = $(BASE_DIGEST) masks --def $(1) --gds $(2) --digest $(METAL_DIGEST) --out $(3)/masks.txt > $(3)/masks.log 2>&1; \
	status=$$?; tail -n 20 $(3)/masks.log; test $$status = 0

metal-masks: $(METAL_FINAL)/pcr.def $(METAL_FINAL)/pcr.gds
	@mkdir -p $(METAL_MASKS)
	@$(call mask_check,$(METAL_FINAL)/pcr.def,$(METAL_FINAL)/pcr.gds,$(METAL_MASKS))

# a 1 um square of poly in the top cell
add_poly := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	layout.top_cell().shapes(layout.layer(66, 20)).insert(db.DBox(100, 100, 101, 101)); layout.write(sys.argv[2])

metal-masks-bad: $(METAL_FINAL)/pcr.def $(METAL_FINAL)/pcr.gds
	@mkdir -p $(METAL_MASKS_BAD)
	@rm -f $(METAL_MASKS_BAD)/pcr.gds
	@$(PYTHON_EXE) -c '$(add_poly)' $(METAL_FINAL)/pcr.gds $(METAL_MASKS_BAD)/pcr.gds
	@if $(call mask_check,$(METAL_FINAL)/pcr.def,$(METAL_MASKS_BAD)/pcr.gds,$(METAL_MASKS_BAD)); then \
	    echo "metal-masks-bad: added poly passed"; exit 1; \
	fi; \
	grep -qE '^poly +66/20 +base +changed$$' $(METAL_MASKS_BAD)/masks.txt || { echo "metal-masks-bad: poly not changed"; exit 1; }; \
	echo "metal-masks-bad: failed as it must"

.PHONY: metal-masks metal-masks-bad
