# CONTENT STAMPS
# Every flow product depends on a stamp, build/LEVEL/stamps/PRODUCT, which lists the stage's
# settings, the hash of each file that it reads and the hash of the stamp of the stage before.
# The stamp is written on every run but replaced only when that list changes, so a stage is
# redone when the content of its inputs changes and never for a date alone.
#
# A replaced stamp removes its product at once, so a product that is present was built from
# the stamp beside it. A build folder restored with new dates can therefore be trusted: an
# unchanged stamp that is newer than its product is set back to the product's date. A product
# made before its first stamp is kept where it is newer than each of its input files, as make
# would have judged it by date.

.PHONY: FORCE
FORCE:

# $(call stamp,STAMP,PRODUCT,INPUTS,SETTINGS,STAMPS BEFORE)
define stamp
$(1): $(5) FORCE
$(1): private STAMP_PRODUCT := $(2)
$(1): private STAMP_INPUTS := $(3)
$(1): private STAMP_SETTINGS := $(4)
$(1): private STAMP_BEFORE := $(5)
$(1):
	$$(write_stamp)
endef

define write_stamp
@mkdir -p $(@D)
@{ echo 'settings: $(STAMP_SETTINGS)' && md5sum $(STAMP_INPUTS) < /dev/null && \
    for before in $(STAMP_BEFORE); do echo "after: $$(md5sum < $$before)"; done; } > $@.new
@if cmp -s $@.new $@; then \
    rm $@.new; \
elif [ ! -e $@ ] && [ -e "$(STAMP_PRODUCT)" ] && [ -z "$$(find $(STAMP_INPUTS) -newer $(STAMP_PRODUCT))" ]; then \
    mv $@.new $@; \
else \
    mv $@.new $@; rm -f $(STAMP_PRODUCT); \
fi
@if [ -e "$(STAMP_PRODUCT)" ] && [ "$(STAMP_PRODUCT)" -ot $@ ]; then touch -r $(STAMP_PRODUCT) $@; fi
endef

# TOOLS
# Tool versions and the ORFS scripts and platform stand under every synthesis stamp. Its
# temporary file carries the shell's process id, so that two makes of different levels in one
# checkout do not race on it.
STAMP_TOOLS := $(BUILD)/stamps/tools
$(STAMP_TOOLS): FORCE
	@mkdir -p $(@D)
	@(openroad -version && yosys -V && klayout -v && cd $(FLOW_HOME) && \
	    find Makefile scripts util platforms/asap7 -type f | LC_ALL=C sort | xargs md5sum) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
