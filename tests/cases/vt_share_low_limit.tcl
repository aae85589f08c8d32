# No SLVT allowed at all, so the check must fail on any database that holds
# an SLVT cell (run 12's placement has 38 of 53,863 cells, 0.07%; a limit of
# 0.1% no longer failed there)
set slvt_max_share 0.0
