# Release 1.1 (run r24), as make rebuilds it: the final DEF, and the GDS's geometry with its write dates zeroed
# (flow/gds_digest.py)
1af2a05c9551dee8134811d3e9b6d5df  build/eco/wbe.def
9eaaea84feac76f0640a7c506af0e264  build/final/wbe.gds
