# registers of two netlists paired by name, each next state compared in
# functional mode: $(call compare_registers,golden,candidate,folder)
compare_registers = tools/compare_registers.sh $(1) $(2) $(3) $(THREADS)
