# Enable flops named as in another netlist, so that none meets the database
sed 's/^\( *cell [^ ]* \\\)/\1stale./' "$ENABLE_FLOPS" > "$OUT/enable_flops_stale.il"
ENABLE_FLOPS=$OUT/enable_flops_stale.il
