counters-model.patch
