# RTL of design.json in $rtl_dir and the kit's clock-gate model, for the white-box runs
# Sourced after root, rtl_dir and fail are set; leaves cell_models and sources.

cell_models=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "no clock-gate cell model at $cell_models (is FLOW_HOME set?)"

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") ||
    fail "cannot read the RTL list of design.json"
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no RTL"
sources=()
for file in "${rtl_files[@]}"; do
    source_file=$rtl_dir/${file#rtl/}
    [ -f "$source_file" ] || fail "no $source_file"
    sources+=("$source_file")
done
