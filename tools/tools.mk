# Tools of the flow, and the variables that select them.
# The project Makefile includes this file and uses only the names below.

NUM_CORES ?= 8
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(EQUIV_EXE) --version)

# Synthesis (gatesyn)
# synthesize runs tools/synth.tcl, which takes SYNTH_TOP, SYNTH_RTL,
# SYNTH_SDC, SYNTH_OUT, SYNTH_LIBS, SYNTH_TECH_LEF, SYNTH_DONT_USE and
# NUM_CORES from the environment. The first Liberty file sets the units, so
# the slow standard cells come first and the macros last.
SYNTH_EXE := gatesyn
synthesize = $(SYNTH_EXE) tools/synth.tcl
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
  sg13g2_fill* sg13g2_decap*

# Place and route (laypnr)
# The stock flow runs laypnr in place of openroad. It reads the synthesized
# netlist through SYNTH_NETLIST_FILES, so its own synthesis step only copies.
# TOOL_CTS_TCL gives laypnr's own settings for the tree and later repairs; a
# partition's PRE_CTS_TCL sources it.
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOLS := OPENROAD_EXE=$(PNR_EXE) TOOL_CTS_TCL=$(abspath tools/clock_tree.tcl)
pnr = $(PNR_EXE) -no_splash -exit -threads $(NUM_CORES)

# $(call routable,log) fails unless global routing left every gcell edge
# with free tracks. laypnr reports edges over the adjusted capacity as
# GRT-9010 and says there whether any is over its tracks.
routable = last=$$(grep "GRT-9010" $(1) | tail -1); \
  if [ -n "$$last" ] && [[ "$$last" != *"all have free tracks"* ]]; then \
    echo "global route ends with overflow: $$last"; exit 1; fi

# Equivalence (eqcheck)
# $(call equivalence,top,clocks,rtl,libraries,netlist,stages,folder,scan)
# writes the job with tools/eqcheck_job.tcl and runs it in the folder, whose
# real path eqcheck needs. Only exit 0 is a proof.
EQUIV_EXE := eqcheck
equivalence = NUM_CORES=$(NUM_CORES) EQUIV_TOP=$(1) EQUIV_CLOCKS="$(2)" EQUIV_RTL="$(3)" \
  EQUIV_LIBS="$(4)" EQUIV_NETLIST=$(5) EQUIV_STAGES=$(6) EQUIV_WORK=$(7) EQUIV_SCAN=$(8) \
  tclsh tools/eqcheck_job.tcl; \
  status=0; (cd $$(realpath $(7)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
  tail -1 $(7)/eqcheck.log; exit $$status

# Simulation (Poppy)
# $(call simulate,bench,file list,folder) compiles and runs a bench in four
# states from the project's root, with specify blocks off and in at most two
# threads, and writes folder/sim.log. It exits 1 on $error or a failed
# assertion.
SIM_EXE := poppy
simulate = $(SIM_EXE) sim -f $(2) --top $(1) -nospecify --threads 2 --build-threads 2 > $(3)/sim.log 2>&1

# Registers changed between two netlists (eqcheck)
# $(call changed_registers,folder,out,golden,candidate,top,clocks,libraries)
# writes the registers whose next state differs, one a line, and fails when
# none differs or eqcheck gives no answer.
changed_registers = NUM_CORES=$(NUM_CORES) tclsh tools/changed_registers.tcl $(1) $(2) $(3) $(4) $(5) "$(6)" $(7)
