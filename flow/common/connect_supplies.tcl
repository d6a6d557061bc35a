# Supply connection of new cells

# Tie the supplies of cells added since the grid, buffers and scan tree included
global_connect
