# Equivalence check and scan flush

EQ := build/eq

.PHONY: core-equivalence core-equivalence-synth core-scan-flush

# Lay out a job folder: name
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
EQ_SYNTH ?= $(CORE)/synth
define prepare_job
rm -rf $(EQ)/$(1)
mkdir -p $(EQ)/$(1)/in
bins=$$(sed -n 's/^NBINS \([0-9][0-9]*\)$$/\1/p' $(EQ_SYNTH)/units.rpt); \
test -n "$$bins"; \
echo "eqcheck: reference at NBINS $$bins"; \
$(SYNTHESIS) ref --top $(DESIGN) -G NBINS=$$bins $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(THREADS) \
    --findings $(EQ)/$(1)/in/ref.findings -o $(EQ)/$(1)/in/ref.v $(RTL_FILES) > $(EQ)/$(1)/ref.log 2>&1 \
    || { tail -n 20 $(EQ)/$(1)/ref.log; exit 1; }
cp -r $(EQ_SYNTH)/stages $(EQ)/$(1)/in/stages
$(call write_job,$(1),tools/equivalence/core_job.yaml)
endef

# Write a job file: name, template
define write_job
libraries=$$(for lib in $(SLOW_LIB_FILES); do printf "'%s', " "$$(realpath $$lib)"; done); \
sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(THREADS)|' $(2) > $(EQ)/$(1)/job.yaml
endef

# Write the netlist of a layout database: database, output file, log
write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(layout) scripts/write_netlist.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# Prove the placed core against the RTL
EQ_DB ?= $(CORE)/place.odb
core-equivalence: $(EQ_DB) $(SLOW_LIB_FILES)
	$(call prepare_job,place)
	$(call write_netlist,$(EQ_DB),$(EQ)/place/in/netlist.v,$(EQ)/place/netlist.log)
	tools/equivalence/run.sh $(EQ)/place placed

# Prove the synthesized core against the RTL
core-equivalence-synth: $(EQ_SYNTH)/$(DESIGN).v $(SLOW_LIB_FILES)
	$(call prepare_job,synth)
	cp $(EQ_SYNTH)/$(DESIGN).v $(EQ)/synth/in/netlist.v
	tools/equivalence/run.sh $(EQ)/synth synthesized

# Flush the scan chains of the placed core
# The cell models take the clock by nonblocking assignment, so a flop behind
# a clock gate still takes the bit from before the edge.
FLUSH_DB ?= $(CORE)/place.odb
FLUSH_REPORT ?= $(CORE)/logs/place.log
core-scan-flush: $(FLUSH_DB) $(SLOW_LIB_FILES)
	rm -rf $(EQ)/flush
	mkdir -p $(EQ)/flush
	cp $(FLUSH_REPORT) $(EQ)/flush/stitch.log
	$(call write_netlist,$(FLUSH_DB),$(EQ)/flush/netlist.v,$(EQ)/flush/netlist.log)
	$(SYNTHESIS) models --lib $(word 1,$(SLOW_LIB_FILES)) -o $(EQ)/flush/cells.v > $(EQ)/flush/models.log 2>&1
	grep -q 'IQ <= SCE ? SCD : D;' $(EQ)/flush/cells.v
	scripts/scan_flush.sh --netlist $(EQ)/flush/netlist.v --models $(EQ)/flush/cells.v --report $(EQ)/flush/stitch.log --out $(EQ)/flush

# Prove the ECO'd core against the patched RTL
define eco_equivalence
$(call prepare_job,patched)
$(call write_netlist,$(ECO_CORE)/final.odb,$(ECO_EQ)/patched/in/netlist.v,$(ECO_EQ)/patched/netlist.log)
tools/equivalence/run.sh $(ECO_EQ)/patched eco_patched_rtl
endef

# Prove the ECO'd core, pileup_veto held at 0, against release 1.1's core
# The reference run writes only the SRAM boxes here.
define eco_equivalence_release
$(call prepare_job,release)
rm -rf $(ECO_EQ)/release/in/stages $(ECO_EQ)/release/in/ref.v
$(call write_netlist,$(CORE)/final.odb,$(ECO_EQ)/release/in/release.v,$(ECO_EQ)/release/release_netlist.log)
$(call write_netlist,$(ECO_CORE)/final.odb,$(ECO_EQ)/release/eco.v,$(ECO_EQ)/release/eco_netlist.log)
$(PYTHON_EXE) eco/hold_net.py --net eco_pileup_veto --value 0 $(ECO_EQ)/release/eco.v $(ECO_EQ)/release/in/eco_held.v
$(call write_job,release,tools/equivalence/eco_release_job.yaml)
tools/equivalence/run.sh $(ECO_EQ)/release eco_held_release
endef
eco-equivalence-release: tools/equivalence/eco_release_job.yaml

# Prove revision B's netlist against an RTL: name, RTL files, template
# The netlist and hints are revision B's synthesis, at its NBINS.
define revb_job
rm -rf $(EQ)/$(1)
mkdir -p $(EQ)/$(1)/in
bins=$$(sed -n 's/^NBINS \([0-9][0-9]*\)$$/\1/p' $(REVB_CORE)/synth/units.rpt); \
test -n "$$bins"; \
echo "eqcheck: $(1): reference at NBINS $$bins"; \
$(SYNTHESIS) ref --top $(DESIGN) -G NBINS=$$bins $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(THREADS) \
    --findings $(EQ)/$(1)/in/ref.findings -o $(EQ)/$(1)/in/ref.v $(2) > $(EQ)/$(1)/ref.log 2>&1 \
    || { tail -n 20 $(EQ)/$(1)/ref.log; exit 1; }
cp $(REVB_CORE)/synth/$(DESIGN).v $(EQ)/$(1)/in/netlist.v
cp -r $(REVB_CORE)/synth/stages $(EQ)/$(1)/in/stages
$(call write_job,$(1),$(3))
tools/equivalence/run.sh $(EQ)/$(1) $(1)
endef

# Prove revision B against release 1.2's RTL, then against its own
# The third job repeats the first in test mode, with scan_en still at 0.
.PHONY: revb-equivalence revb-equivalence-paired
revb-equivalence: revb-synth $(SLOW_LIB_FILES)
	$(call revb_job,revb_release,$(ECO_RTL_FILES),tools/equivalence/revb_job.yaml)
	$(call revb_job,revb_own,$(REVB_RTL_FILES),tools/equivalence/revb_own_job.yaml)
	$(call revb_job,revb_test_mode,$(ECO_RTL_FILES),tools/equivalence/revb_test_mode_job.yaml)

# Prove revision B's routed core against its own RTL: name, test_mode
# The netlist is written from the routed database, so it holds scan, the clock
# tree and the repair buffers.
define revb_routed_job
rm -rf $(EQ)/$(1)
mkdir -p $(EQ)/$(1)/in
bins=$$(sed -n 's/^NBINS \([0-9][0-9]*\)$$/\1/p' $(REVB_CORE)/synth/units.rpt); \
test -n "$$bins"; \
echo "eqcheck: $(1): reference at NBINS $$bins"; \
$(SYNTHESIS) ref --top $(DESIGN) -G NBINS=$$bins $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(THREADS) \
    --findings $(EQ)/$(1)/in/ref.findings -o $(EQ)/$(1)/in/ref.v $(REVB_RTL_FILES) > $(EQ)/$(1)/ref.log 2>&1 \
    || { tail -n 20 $(EQ)/$(1)/ref.log; exit 1; }
$(call write_netlist,$(REVB_CORE)/final.odb,$(EQ)/$(1)/in/netlist.v,$(EQ)/$(1)/netlist.log)
cp -r $(REVB_CORE)/synth/stages $(EQ)/$(1)/in/stages
$(call write_job,$(1),tools/equivalence/revb_routed_job.yaml)
sed -i 's|@TEST_MODE@|$(2)|' $(EQ)/$(1)/job.yaml
tools/equivalence/run.sh $(EQ)/$(1) $(1)
endef

# Prove the routed core with test_mode at 0, then at 1
.PHONY: revb-equivalence-routed
# The layout's folder is set after this file is read, so the database is
# checked in the recipe.
revb-equivalence-routed: $(SLOW_LIB_FILES)
	@test -s $(REVB_CORE)/final.odb || { echo "eqcheck: $(REVB_CORE)/final.odb is missing"; exit 1; }
	$(call revb_routed_job,revb_routed,0)
	$(call revb_routed_job,revb_routed_test_mode,1)

# Try the register-for-register proof
revb-equivalence-paired: revb-synth $(SLOW_LIB_FILES)
	$(call revb_job,revb_paired,$(ECO_RTL_FILES),tools/equivalence/revb_paired_job.yaml)

# Prove each unit with new gates against release 1.2's, register for register
# Entries are name:module:parameters:clocks. gl_afifo runs at the widths of
# the receivers and of the framer.
REVB_UNITS := gl_afifo_48:gl_afifo:WIDTH=48:wclk,rclk gl_afifo_37:gl_afifo:WIDTH=37:wclk,rclk \
              gl_coinc:gl_coinc::clk gl_sort:gl_sort:NBINS=@NBINS@:clk gl_slicebuf:gl_slicebuf::clk \
              gl_merge:gl_merge::clk gl_hist:gl_hist:NBINS=@NBINS@:clk
.PHONY: revb-equivalence-units
revb-equivalence-units: revb-synth $(SLOW_LIB_FILES)
	bins=$$(sed -n 's/^NBINS \([0-9][0-9]*\)$$/\1/p' $(REVB_CORE)/synth/units.rpt); \
	test -n "$$bins"; \
	tools/equivalence/revb_units.sh --revb $(REVB_SRC)/rtl --release $(ECO_SRC)/rtl --out $(EQ) --nbins $$bins \
	    --units '$(REVB_UNITS)'
