# Simulator binding of the project's own checks

# Four-state runs with the specify blocks of the kit's cell models left out,
# since the checks judge logic values and not delays.
SIM_CHECK = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files}

# Testbench runs on the RTL: $(call SIM_BENCH,TOP,FILE_LIST), followed by
# the run's plusargs. The simulator's exit status covers only $error and
# failed assertions, so the caller judges the bench's last line.
SIM_BENCH = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)
