# flat elaboration of the RTL, kit cells and macros kept as instances: $(1) output, $(2) libraries, then the files
ELABORATE = gatesyn elab --top $(DESIGN_TOP) --threads $(THREADS) $(foreach lib,$(2),--lib $(lib)) -o $(1)
