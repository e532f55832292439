# Block abstract of a final layout

# Close every layer that the layout uses, leaving the pins open
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "abstract: wrote $::env(VIEW_LEF)"
