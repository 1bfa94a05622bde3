SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL    = /usr/local/bin/laypnr
PICTURE_TOOL   = openroad
TOOLS_DIR     := $(dir $(lastword $(MAKEFILE_LIST)))

# SYNTHESIS
# $(call synthesize,top,sources,sdc,black boxes,macro libraries,output folder)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(4)" SYNTH_MACRO_LIBS="$(5)" \
  SYNTH_OUT=$(abspath $(6)) SYNTH_LIBS="$(SLOW_CELL_LIBS)" \
  SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(THREADS) $(SYNTHESIS_TOOL) $(TOOLS_DIR)synth.tcl > $(6)/synth.log 2>&1 \
  || { tail -20 $(6)/synth.log; exit 1; }

# LAYOUT
# $(call layout_flow,design,work folder,sdc) followed by the stage targets.
# The files of synthesis are marked old so that the stock flow never tries
# to remake them from the RTL.
layout_results = $(abspath $(2))/results/asap7/$(1)/base
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2)) \
  SDC_FILE=$(abspath $(3)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(KIT_DONT_USE) $(LEVEL_DONT_USE_$(1))" LAYOUT_TOOL_SETTINGS=$(abspath $(TOOLS_DIR)layout_settings.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)routed_repair.tcl) \
  -o $(call layout_results,$(1),$(2))/1_2_yosys.v -o $(call layout_results,$(1),$(2))/1_2_yosys.sdc
layout_shell = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
picture_shell = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Sixteen colours keep a placed picture far below 300 kB.
shrink_picture = magick $(1) -colors 16 -strip PNG8:$(1)

# EQUIVALENCE
# $(call prove_equal,top,work folder,database,stages,clocks,sources)
prove_equal = EQ_LIBS="$(SLOW_CELL_LIBS)" EQ_LAYOUT_SHELL="$(layout_shell)" EQ_THREADS=$(THREADS) \
  $(TOOLS_DIR)eqcheck.sh $(1) $(2) $(3) $(4) "$(5)" $(6)
