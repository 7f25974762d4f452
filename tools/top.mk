# ----------------------------------------------------------------------------
# top.mk    Top synthesis command, tiles read as black boxes
# ----------------------------------------------------------------------------

ifndef TOP_TOOLS_MK
TOP_TOOLS_MK := 1

include tools/tools.mk

# $(call synthesize_top,SDC,FILES,TILE_LIB,OUT)
synthesize_top = $(MEASURE) -o $(4)/usage.txt \
	gatesyn tools/synth_top.tcl "reset=rst_n ring_rst_n" sdc=$(1) "files=$(2)" tile_lib=$(3) out=$(4) \
	threads=$(FLOW_THREADS) "vt=$(FLOW_VT)" > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

endif
