# ----------------------------------------------------------------------------
# gds.mk    GDS streamed from the final DEF by KLayout
# ----------------------------------------------------------------------------

ifndef GDS_MK
GDS_MK := 1

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# $(call stream_gds,TOP,DEF,LEFS,GDS_FILES,OUT_GDS,LOG)
# KLayout merges the cells' layouts (standard cells, hardened blocks) into the
# DEF's wiring. Its technology file names every LEF by its full path, since
# the DEF is read from the build folder. The SRAMs have no layout and stay
# black boxes. KLayout dates the library and every structure with the time
# of writing, so the dates are set to zero afterwards, to make a rebuild
# equal byte for byte.
stream_gds = $(call stream_gds_,$(strip $(1)),$(strip $(2)),$(3),$(4),$(strip $(5)),$(strip $(6)))
stream_gds_ = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(dir $(5))klayout.lyt --lef-files $(abspath $(3)) \
		--reference-dir $(abspath $(dir $(5))) > $(6) 2>&1 && \
	GDS_ALLOW_EMPTY='^fakeram' $(MEASURE) -o $(6).usage $(PIN) klayout -zz \
		-rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(dir $(5))klayout.lyt \
		-rd out_file=$(5) -r $(FLOW_HOME)/util/def2stream.py >> $(6) 2>&1 && \
	python3 flow/gds_time.py $(5) >> $(6) 2>&1 \
	|| { tail -20 $(6); exit 1; }

endif
