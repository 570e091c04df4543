# Tape-out: GDS with seal ring and fill, its DRC, picture and hand-off views

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
RELEASE_DIR ?= build/release
RELEASE_THREADS ?= 8
GDS_DEF ?= $(R)/final.def
GDS_OUT ?= $(R)/final.gds
GDS_PICTURE ?= runs/final.png
VIEWS_DIR ?= build/views
VIEWS_DEF ?= $(R)/final.def
VIEWS_NETLIST ?= $(R)/final.v
VIEWS_SPEF ?= $(R)/reports/final.spef

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE := $(shell awk '$$1 == "set" && $$2 == "die_size" {print $$3}' $(CONFIG))
GDS_NAME := $(notdir $(basename $(GDS_OUT)))
SEALRING := $(RELEASE_DIR)/sealring.gds

# Views and layouts of every placed master
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REFS)/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/gds/$(master).gds)

# Seal ring over the whole die, from the kit's generator
$(SEALRING): $(CONFIG)
	@mkdir -p $(dir $@)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	    -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$(abspath $@) \
	    > $(RELEASE_DIR)/sealring.log 2>&1 || { tail -20 $(RELEASE_DIR)/sealring.log; exit 1; }

# Merged, sealed and filled GDS of a DEF
define stream_gds
	@mkdir -p $(dir $(2)) $(RELEASE_DIR)/logs
	@echo "gds: $(1) to $(2), log in $(RELEASE_DIR)/logs/$(notdir $(basename $(2))).log"
	@start=$$SECONDS; \
	$(PYTHON_EXE) flow/gds.py stream --def $(1) --top bwp_chip \
	    --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) \
	    --sealring $(SEALRING) --threads $(RELEASE_THREADS) --output $(2) \
	    --report $(RELEASE_DIR)/$(notdir $(basename $(2))).density.rpt \
	    2>&1 | tee $(RELEASE_DIR)/logs/$(notdir $(basename $(2))).log | grep -E '^gds:|%' \
	    || { tail -20 $(RELEASE_DIR)/logs/$(notdir $(basename $(2))).log; rm -f $(2); exit 1; }; \
	echo "gds: took $$((SECONDS - start)) s, $$(du -m $(2) | cut -f1) MB"
endef

$(GDS_OUT): $(GDS_DEF) flow/gds.py $(SEALRING)
	$(call stream_gds,$(GDS_DEF),$@)

.PHONY: gds
gds: $(GDS_OUT)

# Extraction with the metal fill
# The fill is drawn into the GDS alone. Its boxes are read back into the
# routed layout as grounded wires and extracted with them, once on the
# detailed route, whose repair then sees the fill, once on the repaired
# layout, whose ECO sizes against it, and once on the final layout, whose
# timing reports (stage final_fill) check the result.
$(R)/7_route.gds: $(R)/7_route.def flow/gds.py $(SEALRING)
	$(call stream_gds,$<,$@)

$(R)/7_2_repair.gds: $(R)/7_2_repair.def flow/gds.py $(SEALRING)
	$(call stream_gds,$<,$@)

.SECONDARY: $(R)/7_route_fill_shapes.txt $(R)/7_2_repair_fill_shapes.txt

$(R)/%_fill_shapes.txt: $(R)/%.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py fill-shapes $< --output $@

$(R)/final_fill_shapes.txt: $(GDS_OUT) flow/gds.py
	$(PYTHON_EXE) flow/gds.py fill-shapes $< --output $@

$(R)/reports/%_fill.spef: $(R)/%.def $(R)/%_fill_shapes.txt flow/extract.tcl $(CONFIG)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "extraction with fill: $<, log in $(R)/logs/extract_$*_fill.log"
	@FLOW_DEF=$< FLOW_FILL_SHAPES=$(R)/$*_fill_shapes.txt FLOW_SPEF=$@ $(OPENROAD) -no_init -exit flow/extract.tcl \
	    > $(R)/logs/extract_$*_fill.log 2>&1 || { tail -20 $(R)/logs/extract_$*_fill.log; exit 1; }
	@grep -E '^Fill ' $(R)/logs/extract_$*_fill.log | tr '\n' ' '; echo

# Final DEF with the GDS's metal fill as one grounded special net
# Sign-off's extraction reads fill only in this form, and its placement check
# then fails on the cells under the fill, so the flow does not hand this DEF
# on. It repeats the comparison of timing with and without fill. The filled
# DEF comes after the GDS, whose stream fills around the DEF it reads.
FILLED_DEF ?= $(R)/final_filled.def

$(FILLED_DEF): $(R)/final.def $(R)/final_fill_shapes.txt flow/fill_def.py
	$(PYTHON_EXE) flow/fill_def.py $< $(R)/final_fill_shapes.txt --form special --output $@

.PHONY: filled-def
filled-def: $(FILLED_DEF)

# The kit's DRC on the GDS
# A look at the GDS alone, not the sign-off run: the main rules and the
# density rules took 45 minutes on 8 threads. The extra rules take over an
# hour more, so they stay off unless DRC_GDS_ARGS is cleared.
DRC_GDS_ARGS ?= --disable_extra_rules
DRC_GDS_DIR := $(RELEASE_DIR)/drc_$(GDS_NAME)

.PHONY: drc-gds
drc-gds: $(GDS_OUT)
	@rm -rf $(DRC_GDS_DIR)
	@mkdir -p $(DRC_GDS_DIR)
	@echo "drc: the kit's deck on $(GDS_OUT), log in $(DRC_GDS_DIR)/run.log"
	@start=$$SECONDS; \
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $(GDS_OUT)) --topcell=bwp_chip \
	    --run_dir=$(abspath $(DRC_GDS_DIR)) --mp=$(RELEASE_THREADS) --density_thr=1 $(DRC_GDS_ARGS) \
	    > $(DRC_GDS_DIR)/run.log 2>&1; \
	echo "drc: took $$((SECONDS - start)) s"
	@report=$$(ls $(DRC_GDS_DIR)/*.lyrdb | head -1); \
	test -n "$$report" || { tail -20 $(DRC_GDS_DIR)/run.log; exit 1; }; \
	$(PYTHON_EXE) flow/gds.py markers $$report --output $(DRC_GDS_DIR)/markers.txt
	@grep -h 'Density %' $(DRC_GDS_DIR)/*density*.log | sed 's/.*) : //' | tee $(DRC_GDS_DIR)/density.txt

# Antennas of the GDS on a stricter copy of the kit's antenna deck
# The kit's deck counts a gate as protected by a driver that only a higher
# metal joins, so it passes the antennas of nets that cross a macro's edge.
# The copy, made at run time, counts only diodes of more than 0.16 um2. It
# runs on one core for about 40 minutes, and any marker fails the target.
KIT_ANTENNA_DECKS := $(KIT_KLAYOUT)/tech/drc/rule_decks
ANTENNA_DIR := $(RELEASE_DIR)/antenna_$(GDS_NAME)

.PHONY: antenna-strict
antenna-strict: $(GDS_OUT)
	@rm -rf $(ANTENNA_DIR)
	@mkdir -p $(ANTENNA_DIR)
	@test -f $(KIT_ANTENNA_DECKS)/antenna.drc || { echo "antenna: no deck $(KIT_ANTENNA_DECKS)/antenna.drc"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $(KIT_ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@cmp -s $(KIT_ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc && { echo "antenna: the deck was not changed"; exit 1; } || true
	@echo "antenna: stricter deck on $(GDS_OUT), log in $(ANTENNA_DIR)/run.log"
	@start=$$SECONDS; \
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(GDS_OUT)) -rd topcell=bwp_chip \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/run.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/run.log; exit 1; }; \
	echo "antenna: took $$((SECONDS - start)) s"
	@test -f $(ANTENNA_DIR)/antenna.lyrdb || { echo "antenna: no report"; exit 1; }
	$(PYTHON_EXE) flow/gds.py markers $(ANTENNA_DIR)/antenna.lyrdb --output $(ANTENNA_DIR)/markers.txt
	@grep -q '^total  *0$$' $(ANTENNA_DIR)/markers.txt || { echo "antenna: markers in $(ANTENNA_DIR)/markers.txt"; exit 1; }

# Layout picture of the GDS
$(GDS_PICTURE): $(GDS_OUT) flow/gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py picture $(GDS_OUT) --lyp $(PLATFORM_DIR)/sg13g2.lyp --size 600 --output $@

.PHONY: gds-picture
gds-picture: $(GDS_PICTURE)

# Hand-off views
# Each corner's timing model comes from a session of its own. The kit gives
# one set of extraction rules, so the views hold one nominal SPEF, and the
# slow and fast models are timed on it with the capacitance scaled as
# sign-off scales it. Clear VIEWS_SPEF for a layout that is only placed.
VIEW_CORNERS := slow typ fast
VIEW_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC := $(RELEASE_DIR)/timing_model.sdc
VIEWS_GDS ?= $(GDS_OUT)
VIEWS_SPARES ?= $(dir $(VIEWS_DEF))spares.tsv
IO_LIB := $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

$(VIEW_SDC): $(FLOW_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define corner_views
$(VIEWS_DIR)/bwp_chip.$(2).lib: $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEW_SDC) flow/views.tcl $(CONFIG)
	@mkdir -p $(VIEWS_DIR) $(RELEASE_DIR)/logs
	@echo "views: $(1) corner, log in $(RELEASE_DIR)/logs/views_$(1).log"
	@VIEW_CORNER=$(1) VIEW_DEF=$(VIEWS_DEF) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_SCRATCH=$(RELEASE_DIR)/views $(PNR) -exit flow/views.tcl > $(RELEASE_DIR)/logs/views_$(1).log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/logs/views_$(1).log; exit 1; }
	@grep -E '^Wrote|^Read .*spef|^No extraction' $(RELEASE_DIR)/logs/views_$(1).log
endef
$(foreach index,1 2 3,$(eval $(call corner_views,$(word $(index),$(VIEW_CORNERS)),$(word $(index),$(VIEW_NAMES)))))

$(VIEWS_DIR)/bwp_chip.lef: $(VIEWS_DIR)/bwp_chip.typ_1p20V_25C.lib

$(VIEWS_DIR)/bwp_chip.v: $(VIEWS_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/bwp_chip.spef: $(VIEWS_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/bwp_chip.gds: $(VIEWS_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/bwp_chip.%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Pin list and spare-cell map from the final layout
$(VIEWS_DIR)/bwp_chip.pins.csv: $(VIEWS_DEF) scripts/pin_list.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_list.py $(VIEWS_DEF) --config $(CONFIG) --io-lib $(IO_LIB) \
	    --csv $@ --rst $(VIEWS_DIR)/bwp_chip.pins.rst

$(VIEWS_DIR)/bwp_chip.spares.csv: $(VIEWS_DEF) $(VIEWS_SPARES) scripts/spare_map.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/spare_map.py $(VIEWS_DEF) --spares $(VIEWS_SPARES) --config $(CONFIG) \
	    --csv $@ --rst $(VIEWS_DIR)/bwp_chip.spares.rst --picture $(VIEWS_DIR)/bwp_chip.spares.png

VIEW_FILES := $(foreach name,$(VIEW_NAMES),$(VIEWS_DIR)/bwp_chip.$(name).lib) $(VIEWS_DIR)/bwp_chip.lef \
              $(VIEWS_DIR)/bwp_chip.v $(if $(VIEWS_SPEF),$(VIEWS_DIR)/bwp_chip.spef) $(VIEWS_DIR)/bwp_chip.gds \
              $(VIEWS_DIR)/bwp_chip.func.sdc $(VIEWS_DIR)/bwp_chip.shift.sdc \
              $(VIEWS_DIR)/bwp_chip.pins.csv $(VIEWS_DIR)/bwp_chip.spares.csv

.PHONY: views
views: $(VIEW_FILES)

# Read-back of the views
# The placer reads the LEF and the netlist, timing analysis reads the
# netlist with the SPEF at each corner, and the Liberty models are timed at
# the pins. Both are compared with a sign-off report.
VIEWS_CHECK_DIR ?= $(RELEASE_DIR)/views_check
VIEWS_REPORT ?= $(SIGNOFF_OUT)/report.json
STA ?= sta

.PHONY: views-check
views-check: views
	@test -f $(VIEWS_REPORT) || { echo "views check: FAIL, there is no sign-off report $(VIEWS_REPORT)"; exit 1; }
	python3 scripts/views_check.py --views $(VIEWS_DIR) --report $(VIEWS_REPORT) --work $(VIEWS_CHECK_DIR) \
	    --config $(CONFIG) --pnr $(PNR) --sta $(STA)

# Release note: the views' checksums and the run that built them
# The note is filled in place, to be committed with the release.
RELEASE_NOTE ?= doc/release.rst
RELEASE_RUN ?= r05
RELEASE_SIGNOFF_RUN ?= $(notdir $(SIGNOFF_OUT))

.PHONY: release-note
release-note: views
	python3 scripts/release_note.py --views $(VIEWS_DIR) --run $(RELEASE_RUN) --report $(VIEWS_REPORT) \
	    --signoff-run $(RELEASE_SIGNOFF_RUN) --def $(VIEWS_DEF) --template $(RELEASE_NOTE) --output $(RELEASE_NOTE)
