# Slew stage: the database of the full layout read back from the DEF into
# which the routed nets were merged (flow/py/def_splice.py merge); a DEF
# written with write_def and read back keeps every net's wire as it was.
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(DESIGN_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SLEW_MERGED_DEF)
write_db $::env(SLEW_MERGED_ODB)
