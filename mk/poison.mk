# POISON REVISION SOURCES
# The base revision's sources stay frozen. The poison revision is a copy of them with every patch of eco/ applied in
# name order. Its design description (eco/design.patch) names the copy's files and sets the bench's POISON_REVISION.
POISON_DIR := build/poison
POISON_SRC := $(POISON_DIR)/src
POISON_CONFIG := signoff/papeete_lpm_poison.toml
POISON_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: poison-src poison-test

poison-src:
	rm -rf $(POISON_SRC)
	mkdir -p $(POISON_SRC)
	cp -r rtl model tb tests design.json $(POISON_SRC)/
	for patch in $(POISON_PATCHES); do \
	  patch -p1 -s -N -d $(POISON_SRC) --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done

# FUNCTIONAL CHECKS OF THE POISON REVISION
poison-test: poison-src
	signoff run $(POISON_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants --out build/signoff/poison-test
