# Area-recovery changes excluded from the ECO of vbf_top, one first cell a line.
# Written by make recovery-exclusions from the failed list of the last ECO run.
