# Sourced by the func-mode scan proofs: the typical Liberty files whose cell
# functions the proofs read, and a stop on any missing input.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

require_inputs() {
  local label=$1
  shift
  for file in "$@" "$cells" "$sram"; do
    if [ ! -s "$file" ]; then
      echo "$label missing input $file"
      exit 1
    fi
  done
}
