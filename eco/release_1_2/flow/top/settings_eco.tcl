# Top settings of the functional ECO

# Names of the cells and nets that the ECO adds
set eco_prefix eco1_
set revision_cells u_revision.*

# Spare groups
# The top's standard cells are split into eight columns of equal cell count across the die, and
# each column into a lower and an upper half, so the groups sit where the top's logic is.
set spare_columns 8
set spare_rows 2
set spare_cells {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Patch nets longer than this, in um, get a stronger driver
set eco_upsize_length 40.0

# Legalization reach of the new cells, in sites and rows
set eco_max_displacement {200 20}
