# Patched copies of the sources for the ECO revisions

ECO_REVISIONS = eco1 eco2
ECO_COPIED = rtl tb tests model design.json
ECO_BASE_eco1 = .
ECO_BASE_eco2 = build/eco1/src

.PHONY: eco-sources eco-bench

eco-sources: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/src/patched)

# Copy the previous revision's sources and apply this revision's patches in name order.
# The record of inputs keeps a copy from being remade when only dates change.
define eco_copy
build/$(1)/src.sha: FORCE
	$$(call record_inputs,$$(shell find $$(ECO_COPIED) -type f | sort) $$(wildcard eco/$(1)/*.patch) $$(if $$(filter .,$$(ECO_BASE_$(1))),,$$(ECO_BASE_$(1))/patched),$(1))

build/$(1)/src/patched: build/$(1)/src.sha $(if $(filter .,$(ECO_BASE_$(1))),,$(ECO_BASE_$(1))/patched)
	@echo "ECO $(1): patching a copy of $$(ECO_BASE_$(1))"
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cd $$(ECO_BASE_$(1)) && cp -r $$(ECO_COPIED) $$(CURDIR)/build/$(1)/src/
	for patch in $$(sort $$(wildcard eco/$(1)/*.patch)); do \
	    echo "ECO $(1): $$$$patch"; patch -p1 --no-backup-if-mismatch -d build/$(1)/src < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_copy,$(revision))))
