# ----------------------------------------------------------------------------
# eq.mk    Equivalence of the placed tile with its RTL
# ----------------------------------------------------------------------------

ifndef EQ_MK
EQ_MK := 1

include tools/tools.mk
ifndef TILE_BUILD
include flow/tile.mk
endif

.PHONY: equiv-tile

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

endif
