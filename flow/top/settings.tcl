# Top floorplan settings, lengths in microns; scripts/solve_outline.py reads the same file

# die
set core_margin_x 10.08
set core_margin_y 11.34
set die_step_y 15.12

# front-end buffer band
# One row under the slices, taken from the south core margin, holds the
# buffer of every fe_ port. The core starts a row below it, so the slices stay
# core_margin_y above the die edge and the band's upper rail stays a row clear
# of the slices' own lowest rail.
set fe_band_bottom 3.78
set fe_band_rows 1

# slices
set slice_gap 40.0
set slice_gap_max 50.0
set slice_halo 10.0

# banks
set bank_halo 10.0
set bank_spacing 10.08
set bank_band_rows 10

# standard cells
set target_utilization 0.52
set scan_flop_extra 14.5
set utilization_low 46.0
set utilization_high 58.0
