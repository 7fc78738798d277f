# ============================================================================
# sources.mk  the product's sources, patches applied
# ============================================================================
# build/src holds rtl/ and tb/ with SOURCE_PATCHES applied in order. Synthesis,
# the simulator and sign-off read this copy; both grades share it. The copy
# is made again when a source or a patch changes.

SOURCES_OUT ?=

.PHONY: sources

STAMP_SOURCE_INPUTS := $(SOURCE_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

build/src/stamp.sum: FORCE
	@mkdir -p build/src
	@sha256sum $(STAMP_SOURCE_INPUTS) | sha256sum > build/src/stamp.new.$$$$; \
	 if cmp -s build/src/stamp.new.$$$$ build/src/stamp.sum; then rm build/src/stamp.new.$$$$; \
	 else mv build/src/stamp.new.$$$$ build/src/stamp.sum; fi

build/src/applied: build/src/stamp.sum
	@rm -rf build/src/rtl build/src/tb
	@cp -r rtl tb build/src/
	@for patch_file in $(SOURCE_PATCHES); do \
	     echo "patch -p1 -s -d build/src < $$patch_file"; \
	     patch -p1 -s -d build/src < $$patch_file || exit 1; \
	 done
	@touch $@

# make sources writes the copy to build/src, and also to SOURCES_OUT if given.
sources: build/src/applied
ifneq ($(SOURCES_OUT),)
	@mkdir -p $(SOURCES_OUT)
	cp -r build/src/rtl build/src/tb $(SOURCES_OUT)/
endif
	@echo "product sources in build/src: $(words $(wildcard build/src/rtl/*.sv)) RTL files, patches $(SOURCE_PATCHES)"

$(FLOW_DIR)/stamps/synth.sum: build/src/applied
sim sim-xprop: build/src/applied
