# Layout picture from a DEF, drawn without the GUI
source [file dirname [info script]]/setup.tcl
read_def $::env(PICTURE_DEF)

# cells, macros and pads; supply wires and signal nets hidden
save_image -resolution 1.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/names false} \
  $::env(PICTURE_PNG)
