read_db build/flow/results/asap7/bcdr/base/3_3_place_gp.odb
write_def build/flow/placed.def
