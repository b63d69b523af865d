# The tree builder spends skew on data paths unless a limit bounds it. The slew aim keeps the clock pins within
# sign-off's limit at the typical corner.
lappend cts_args -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
