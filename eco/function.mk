# ============================================================================
# function.mk : ECO 1 sources, cases and function checks
# ============================================================================

ECO1 ?= build/eco1

ECO1_BASE    := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.py))
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SIGNOFF := signoff run signoff/bmx_eco1.toml -j $(THREADS)

.PHONY: eco1_sources eco1_cases eco1_model_test eco1_function eco1_ci eco1_fourstate

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ----------------------------------------------------------------------------

eco1_sources: $(ECO1)/sources.done

$(ECO1)/sources.hash: FORCE
	@$(STAMP) $@ $(ECO1_BASE) $(ECO1_PATCHES)

# Each patch must apply exactly, with no fuzz and no offset, since a moved
# hunk means that the released file is not the one the patch was made on
$(ECO1)/sources.done: $(ECO1)/sources.hash
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/patch.log $@
	mkdir -p $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model
	cp rtl/*.sv $(ECO1)/rtl/
	cp tb/* $(ECO1)/tb/
	cp model/*.py $(ECO1)/model/
	for file in $(ECO1_PATCHES); do \
	  patch -d $(ECO1) -p1 -F 0 --batch --no-backup-if-mismatch -i $(CURDIR)/$$file >> $(ECO1)/patch.log 2>&1 \
	    || { cat $(ECO1)/patch.log; echo "eco1_sources: $$file does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $(ECO1)/patch.log; then \
	    cat $(ECO1)/patch.log; echo "eco1_sources: $$file applies only with an offset or fuzz"; exit 1; \
	  fi; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Cases of the patched testbench
# ----------------------------------------------------------------------------

# Writes tests/cases/eco1 from the patched model, to be committed
eco1_cases: eco1_sources
	mkdir -p tests/cases/eco1
	python3 $(ECO1)/model/gen_cases.py tests/cases/eco1

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

# Self-tests of the patched model, which also compare tests/cases/eco1 with
# a fresh run of the patched generator
eco1_model_test: eco1_sources
	python3 -m pytest $(ECO1)/model -q -p no:cacheprovider

eco1_function: eco1_sources $(SRAM_VIEW_FILES)
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

eco1_ci: eco1_sources $(SRAM_VIEW_FILES)
	$(ECO1_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/eco1_ci

# The ID register reads the ECO's version
eco1_fourstate: eco1_sources
	FOURSTATE_RTL=$(ECO1)/rtl FOURSTATE_OUT=$(ECO1)/fourstate FOURSTATE_BLOCK_ID=424D5802 \
	  tests/fourstate/run.sh
