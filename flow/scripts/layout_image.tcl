# Layout picture

# The picture needs the GUI's view, so the drawing runs inside gui::show.
read_db $::env(IMAGE_DB)
gui::show "source $::env(IMAGE_SCRIPTS)/layout_view.tcl" false
exit
