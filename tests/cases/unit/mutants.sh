#!/usr/bin/env bash
# Writes copies of the RTL with the partitions' mutants that the unit benches kill, each with a copy of
# its bench's file list that names the mutated file in place of the original.
# Usage: mutants.sh FOLDER
set -euo pipefail
folder=$(mkdir -p "${1:?usage: mutants.sh FOLDER}" && cd "$1" && pwd)
cd "$(dirname "$0")/../../.."

# $1 case, $2 bench, $3 RTL file, $4 sed script
mutate() {
  sed "$4" "$3" > "$folder/$1.sv"
  if cmp -s "$3" "$folder/$1.sv"; then
    echo "mutant $1 does not apply to $3"
    exit 1
  fi
  grep -q -x "$3" "tests/unit/$2.f" || { echo "tests/unit/$2.f does not list $3"; exit 1; }
  sed "s#^$3\$#$folder/$1.sv#" "tests/unit/$2.f" > "$folder/$1.f"
}

# SLICE
# 25: free_fire reads part_now of the even neighbour of an odd oldest
mutate slice_25 slice rtl/fbc_tile_seq.sv 's/(first_due && part_now\[oldest\])/(first_due \&\& part_now[{oldest[2:1], 1'"'"'b0}])/'
# 90: the ring banks' round-robin pointers never leave 0
mutate slice_90 slice rtl/fbc_bs_ring.sv 's/rr_ptr\[k\] <= rr_next\[k\];/rr_ptr[k] <= '"'"'0;/'

# ENCODER
# 12: input-buffer memory 1 reads in every cycle
mutate enc_12 enc rtl/fbc_enc_in_buf.sv 's/\.ren   (read_enable\[s\]),/.ren   (read_enable[s] || s == 1),/'
# 20: wb_beats[1] is cleared in cycles without a write beat
mutate enc_20 enc rtl/fbc_enc_merge.sv '/wb_beats <= out_beats;/{n;s/^    end$/    end else begin\n      wb_beats[1] <= 1'"'"'b0;\n    end/}'
