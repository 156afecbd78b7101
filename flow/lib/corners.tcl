# slow and fast corners for repair; a macro with one view serves both, and a level whose hardened blocks
# have a fast view of their own names it in FAST_MACRO_LIBS
define_corners slow fast
foreach library [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $library
}
set fast_macro_libs $::env(MACRO_LIBS)
if {[info exists ::env(FAST_MACRO_LIBS)]} {
  set fast_macro_libs $::env(FAST_MACRO_LIBS)
}
foreach library [concat $::env(FAST_STDCELL_LIBS) $fast_macro_libs] {
  read_liberty -corner fast $library
}
set scene_libraries [list slow [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)] \
  fast [concat $::env(FAST_STDCELL_LIBS) $fast_macro_libs]]
