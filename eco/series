counters-model.patch
counters-bench.patch
