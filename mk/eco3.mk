#==========================================================
# eco3.mk : release 1.3, metal-only fix on the spares
#==========================================================
# The 1.3 copy is 1.1's patched copy with the 1.3 patches on top. Its
# reference netlist is the copy synthesized with 1.0's script. The stage
# connects spare cells of release 1.2's routed layout and writes its own
# layout in build/eco3/flow.
