# Symi-DE GDS

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD_DIR)

# KLayout technology with the kit's layer map and this flow's LEFs, which it
# finds relative to the DEF's folder
set lyt $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}[lef_files] --reference-dir $build >@ stdout 2>@ stderr

# Merge the cells' layouts into the routed DEF. The kit's fakeram macros
# have no layout and stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build/final.def \
  -rd in_files=[join [gds_files] " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build/final.gds -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "gds: wrote $build/final.gds"
