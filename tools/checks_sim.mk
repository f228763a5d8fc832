# Simulator binding of the project's own checks

# Four-state runs with the specify blocks of the kit's cell models left out,
# since the checks judge logic values and not delays.
SIM_CHECK = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files}
