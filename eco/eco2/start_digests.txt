# Release 2.1's final top as run R119 built it from commit f2d2b14:
# SHA-256 of the DEF and netlist, and of the GDS records with their dates
# left out (scripts/gds_compare.py)
def 1b2fec55d478bbd64ba0828fbae9e33b2990a85e785aff6737d7f6e1741fdb93
v ee0ffe64178f6a65cda24b6e69f90d6a7d5e007a8a320c03f7dc48cde7d64d22
gds 82e4155a9508282e123d85e3f97a825341efb5a0299270bcd8d065fb9a48cdf2
