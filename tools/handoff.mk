# HAND-OFF AND SIGN-OFF COMMANDS OF THE TOOLS
# Equivalence of a netlist with the RTL: $(EQUIV_RUN) NETLIST HINTS WORK RTL...
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_THREADS=4 EQUIV_BUDGET_S=1800 nice tools/equiv.sh

# Equivalence of two gate netlists, register by register: $(EQUIV_NETLISTS_RUN) GOLDEN CANDIDATE WORK
EQUIV_NETLISTS_RUN = EQCHECK=$(EQCHECK) EQUIV_THREADS=4 EQUIV_BUDGET_S=1200 nice tools/equiv_netlists.sh

# Four-state simulation: $(XCHECK_SIM) LIST TOP
XCHECK_SIM = nice $(POPPY) sim --timescale 1ns/1ps -f

# Gate-level scan shift, as the scan script fills it in
SCAN_SIM = $(POPPY) sim --threads 4 --build-threads 4 -f {files} --top {top} -nospecify

# Timer sessions without the tool's start-up file
CLOCK_TREE_RUN = nice $(LAYPNR) -no_init -exit
