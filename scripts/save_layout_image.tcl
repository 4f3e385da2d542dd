read_db $::env(RESULTS_DIR)/3_place.odb

# placement picture
save_image -width 400 $::env(WORK_HOME)/tex_stripe_placed.png
