# Cell models for a netlist simulation, sourced by the simulation checks: cell_models KIT_FOLDER WORK_FOLDER
# The kit models only the regular-threshold cells, and the low and super-low threshold flavours share their
# function. empty.v gives the tap, fill and decap cells, which have no function.
cell_models() {
  local model base flavour
  local models=("$1"/asap7sc7p5t_*.v "$1"/empty.v)
  mkdir -p "$2"
  for model in "${models[@]}"; do
    [ -r "$model" ] || return 1
    base=$(basename "$model" .v)
    cp "$model" "$2/$base.v"
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$2/${base}_$flavour.v"
    done
  done
}
