# ==============================================================================
# layout_image.tcl : small picture of a finished database
# ==============================================================================
# Reads IMAGE_DB and writes IMAGE_OUT at IMAGE_RESOLUTION um a pixel.
read_db $::env(IMAGE_DB)

# Fill and supply nets hide the cells and signal wires at this scale.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_OUT)
