# ============================================================================
# closed.tcl : DEF of a database read back from the tree
# ============================================================================
#
# A kept final or mended database carries no DEF, since write_def gives it
# again from the database. The restore writes build/$block/$STAGE.def, and
# make compares it with the sum taken from the DEF that the stage wrote.

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set stage $::env(STAGE)
read_db build/$block/$stage.odb
write_def build/$block/$stage.def
