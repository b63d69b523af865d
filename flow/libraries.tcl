foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
