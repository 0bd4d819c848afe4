# Layout picture

read_db $::env(PICTURE_DB)
set picture $::env(PICTURE_FILE)

# Draw the placement without supply nets
set script [file normalize [file join [file dirname [info script]] picture_view.tcl]]
gui::show "source $script" false
puts "tpa: picture written to $picture"
