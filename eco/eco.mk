# Functional ECO on release 1.0
# rtl/, tb/ and model/ stay at release 1.0. The ECO's changes to them are
# patches in eco/, applied here to copies under build/eco, beside copies of
# the scripts and macro models, so that the project's own checks run there
# on the patched sources as they run here on release 1.0's.
ECO_BUILD = $(CURDIR)/build/eco
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_COPIES = rtl tb model scripts macros

.PHONY: eco-sources eco-ci eco-model

eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.done: $(wildcard rtl/*.v tb/* model/* scripts/* macros/*) $(ECO_PATCHES) eco/design.json
	rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_COPIES))
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_COPIES) $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	sed 's|build/eco/||g' eco/design.json > $(ECO_BUILD)/design.json
	touch $@

# the ECO's function, in continuous integration
eco-ci: eco-sources
	signoff run signoff/gim_proxy_eco.toml --only lock,design,bench --out build/signoff/eco-ci

# the patched Murphi models and their known-bad variants, outside CI
eco-model: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_BUILD)/model BUILD=$(ECO_BUILD)/model_run all mutants
