foreach library [concat $::env(STDCELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
