# ============================================================
# eco.mk  Functional ECO revision of the slice
# ============================================================

ECO_DIR     := $(BUILD_ROOT)/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_STAGING := $(ECO_DIR)/staging
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# ------------------------------------------------------------
# Source of the revision
# ------------------------------------------------------------
# The base RTL, model and case generator are copied and the patches in eco/
# applied to the copy, whose generator then writes the revision's cases.
# Files whose content is unchanged keep their dates.
eco-source: $(ECO_SOURCE)/done

$(ECO_SOURCE)/done: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v model/*.py tests/cases/gen_cases.py)
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests/cases
	cp -r rtl model $(ECO_STAGING)/
	cp tests/cases/gen_cases.py $(ECO_STAGING)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_STAGING) < $$patch || exit 1; done
	cd $(ECO_STAGING) && $(PYTHON) tests/cases/gen_cases.py > tests/cases/gen_cases.log
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete --exclude done $(ECO_STAGING)/ $(ECO_SOURCE)/
	touch $@
