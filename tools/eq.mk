# ----------------------------------------------------------------------------
# eq.mk    Equivalence of the placed tile and final top
# ----------------------------------------------------------------------------

ifndef EQ_MK
EQ_MK := 1

include tools/tools.mk
ifndef TILE_BUILD
include flow/tile.mk
endif
ifndef TOP_BUILD
include flow/top.mk
endif

.PHONY: equiv-tile equiv-top

EQ_THREADS ?= 4
EQ_DB      ?= $(TILE_BUILD)/place.odb

# The checker refuses a path through a symbolic link, and inputs in the folder
# it runs in, so it runs in the real build folder with its inputs one below.
EQ_DIR     := $(shell readlink -f build)/eq
EQ_IN      := $(EQ_DIR)/in

# ---------------------------------------------------------------- Libraries
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    := $(foreach flavor,$(sort $(FLOW_VT) R), \
                $(foreach group,SIMPLE AO OA INVBUF SEQ, \
                  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_2*.lib*)))
eq_empty   :=
eq_comma   := ,
eq_list     = $(subst $(eq_empty) $(eq_empty),$(eq_comma) ,$(strip $(patsubst %,'%',$(1))))

# ---------------------------------------------------------------- Netlist
# Two copies are written. The second loses scan_out, which the chains drive
# here and the RTL ties low, and is the one checked against the reference.
define EQ_NETLIST_TCL
read_db $(EQ_DB)
write_verilog -remove_cells {TAPCELL*} $(EQ_IN)/place.v

set block [ord::get_db_block]
foreach bterm [$$block getBTerms] {
    if {[string match {scan_out\[*} [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }
}
write_verilog -remove_cells {TAPCELL*} $(EQ_IN)/place_func.v
endef

# ---------------------------------------------------------------- Job
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/place_func.v', 'in/ref.v.boxes']
verilog_design1_top: ffe_tile
verilog_design2_top: ffe_tile
liberty_files: [$(call eq_list,$(EQ_LIBS))]
mode:          replace
golden_x:      free
coarse_cells:  true
no_guess:      true
clock:         [clk]
constants:     {scan_en: 0, scan_mode: 0}
hints:         ['in/stages']
threads:       $(EQ_THREADS)
budget_wall_s: 1200
report_json:   report.json
log_file:      eqcheck.log
endef
export EQ_NETLIST_TCL EQ_JOB

# ---------------------------------------------------------------- Check
equiv-tile: place-tile
	rm -rf $(EQ_IN) && mkdir -p $(EQ_IN)
	printf '%s\n' "$$EQ_NETLIST_TCL" > $(EQ_DIR)/netlist.tcl
	laypnr -exit $(EQ_DIR)/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	gatesyn ref --top ffe_tile --lib $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		--remove-port scan_out --threads $(EQ_THREADS) --findings $(EQ_IN)/ref.findings \
		-o $(EQ_IN)/ref.v $(TILE_RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(TILE_SYNTH)/stages $(EQ_IN)/stages
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && rm -f report.json eqcheck.log && \
		$(MEASURE) -o usage.txt eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -5 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(EQ_DIR)/eqcheck.out | sed 's/.*Verdict: //'
	@cat $(EQ_DIR)/usage.txt

# ---------------------------------------------------------------- Top netlist
EQ_TOP_DB      ?= $(TOP_BUILD)/final.odb
EQ_TOP_THREADS ?= $(EQ_THREADS)
EQ_TOP_DIR     ?= $(shell readlink -f build)/eq_top
EQ_TOP_IN      := $(EQ_TOP_DIR)/in
EQ_PHYSICAL    := TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# Two copies are written, as for the tile. The first must equal the netlist
# beside the database byte for byte, so the check covers exactly that file.
# The second loses scan_out, which the netlist drives from the chains and the
# RTL takes from the tiles or ties low.
define EQ_TOP_NETLIST_TCL
read_db $(EQ_TOP_DB)
write_verilog -remove_cells {$(EQ_PHYSICAL)} $(EQ_TOP_IN)/final.v

set block [ord::get_db_block]
foreach bterm [$$block getBTerms] {
    if {[string match {scan_out\[*} [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }
}
write_verilog -remove_cells {$(EQ_PHYSICAL)} $(EQ_TOP_IN)/final_func.v
endef

# ---------------------------------------------------------------- Top job
# The tiles and SRAMs are compared at their pins. The tile is read from its
# slow view on both sides, which the hints need too. The checker refuses a box
# that is also a library cell, so the boxes file of the reference is left out.
EQ_SRAM_LIBS   := $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram7_256x256.lib
EQ_TOP_LIBS    := $(EQ_LIBS) $(EQ_SRAM_LIBS) $(EQ_TOP_IN)/ffe_tile_SS.lib

define EQ_TOP_JOB
input_paths:
  - 'in/ref.v'
  - 'in/final_func.v'
verilog_design1_top: ffe_top
verilog_design2_top: ffe_top
liberty_files: [$(call eq_list,$(EQ_TOP_LIBS))]
mode:          replace
golden_x:      free
coarse_cells:  true
no_guess:      true
clock:         [clk, ring_clk]
control_rule:  off
constants:     {scan_en: 0, scan_mode: 0}
hints:         ['in/stages']
threads:       $(EQ_TOP_THREADS)
budget_wall_s: 1200
report_json:   report.json
log_file:      eqcheck.log
endef
export EQ_TOP_NETLIST_TCL EQ_TOP_JOB

# ---------------------------------------------------------------- Top check
equiv-top: final-top
	rm -rf $(EQ_TOP_IN) && mkdir -p $(EQ_TOP_IN)
	printf '%s\n' "$$EQ_TOP_NETLIST_TCL" > $(EQ_TOP_DIR)/netlist.tcl
	laypnr -exit $(EQ_TOP_DIR)/netlist.tcl > $(EQ_TOP_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQ_TOP_DIR)/netlist.log; exit 1; }
	cmp $(EQ_TOP_IN)/final.v $(EQ_TOP_DB:.odb=.v)
	gatesyn ref --top ffe_top --lib $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		$(addprefix --lib ,$(EQ_SRAM_LIBS)) --blackbox ffe_tile --remove-port scan_out \
		--threads $(EQ_TOP_THREADS) --findings $(EQ_TOP_IN)/ref.findings \
		-o $(EQ_TOP_IN)/ref.v $(TOP_RTL) > $(EQ_TOP_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_TOP_DIR)/ref.log; exit 1; }
	cp $(TILE_VIEWS)/ffe_tile_SS.lib $(EQ_TOP_IN)/
	cp -r $(TOP_SYNTH)/stages $(EQ_TOP_IN)/stages
	printf '%s\n' "$$EQ_TOP_JOB" > $(EQ_TOP_DIR)/job.yaml
	cd $(EQ_TOP_DIR) && rm -f report.json eqcheck.log && \
		$(MEASURE) -o usage.txt eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -5 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(EQ_TOP_DIR)/eqcheck.out | sed 's/.*Verdict: //'
	@cat $(EQ_TOP_DIR)/usage.txt

endif
