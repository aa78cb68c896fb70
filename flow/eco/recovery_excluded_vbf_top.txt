# Area-recovery changes excluded from the ECO of vbf_top, one first cell a line.
# Written by make recovery-exclusions from the failed list of the last ECO run.
_18910_
_18913_
_18916_
_18919_
_18922_
_18925_
_18928_
_18931_
_18934_
_18937_
_18940_
_18943_
_18946_
_18949_
_18951_
_18954_
_18957_
_18966_
_18968_
_18972_
_18979_
rebuffer12224
rebuffer13599
rebuffer9663
