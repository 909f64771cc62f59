PYTHON ?= python3
SIGNOFF ?= signoff

METAL_SRC := build/metal/src
METAL_CONFIG := signoff/balcarce_cf_metal.toml
METAL_PATCHES := metal/rtl.patch metal/bench.patch metal/model.patch metal/design.patch
METAL_INPUTS := design.json doc/interface.rst $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.* tests/cases/*/*.*)

.PHONY: metal-src metal-model-test metal-bench

# patched copy of the design inputs
metal-src: $(METAL_SRC)/design.json

# The copy is built beside the old one and swapped in only when every patch applies
# without fuzz, so a base file that moved under a patch stops the build.
$(METAL_SRC)/design.json: $(METAL_PATCHES) $(METAL_INPUTS) metal/metal.mk
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new/doc $(METAL_SRC).new/tests
	cp -R rtl tb model design.json $(METAL_SRC).new/
	cp -R tests/cases $(METAL_SRC).new/tests/
	cp doc/interface.rst $(METAL_SRC).new/doc/
	rm -rf $(METAL_SRC).new/model/__pycache__
	for patch_file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "metal-src: $$patch_file does not apply"; rm -rf $(METAL_SRC).new; exit 1; }; \
	done
	rm -rf $(METAL_SRC)
	mv $(METAL_SRC).new $(METAL_SRC)

metal-model-test: metal-src
	$(PYTHON) -m pytest -q -p no:cacheprovider $(METAL_SRC)/model/test_model.py

# testbench, coverage and mutants on the changed rtl
metal-bench: metal-src
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/metal_bench
