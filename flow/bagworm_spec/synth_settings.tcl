# Every station keeps its own registers beside its engine. Flat optimization would merge the
# equal ones (the broadcast settings and the engine resets) into one flop for all eight.
set keep_modules {station}
