# Metal revision 1: patched sources under build/eco/src
ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)

.PHONY: eco-sources

# The patches apply to fresh copies, so rtl/, tb/ and model/ stay release 1.2's.
# Only files whose content changed are replaced, so that runs reading the
# sources are not disturbed by a repeat.
eco-sources:
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# METAL REVISION FLOW
# Synthesis of the patched RTL gives the netlist that the revision's
# equivalence is proved against. The revision itself starts from release
# 1.2's final database, so final comes first.
M1_FLOW = $(FLOW) FLOW_VARIANT=m1 \
  VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))"

.PHONY: synth-m1 rewired-m1 final-m1

synth-m1: eco-sources
	$(M1_FLOW) yosys

rewired-m1: final
	$(M1_FLOW) rewired

final-m1: final synth-m1
	$(M1_FLOW) metal_eco
