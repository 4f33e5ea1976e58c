# ============================================================================
# closed.tcl : DEF of a final database read back from the tree
# ============================================================================
#
# The kept final database carries no DEF, since write_def gives it again
# from the database. The restore writes it, and make compares it with the
# sum taken from the DEF that the final stage wrote.

source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db build/$block/final.odb
write_def build/$block/final.def
