# The layout steps keep the sign-off aim in the database, with 1% on late data and virtual
# clocks that follow the tree. The views are timed on the constraints alone, so it is ended.
set_signoff_aim -off
