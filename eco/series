counters-model.patch
counters-bench.patch
counters-rtl.patch
