# placement picture: the placed database as DEF, drawn by KLayout
read_db $::env(RESULTS_DIR)/3_place.odb
set definition $::env(OBJECTS_DIR)/3_place.def
write_def $definition
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] $definition \
  $::env(WORK_HOME)/tex_top_placed.png $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
