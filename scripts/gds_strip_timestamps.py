# Run by klayout -zz -rd in_file=... -rd out_file=... -r, which defines both.
# The stream writer puts the write time in the library and in every cell,
# so the GDS is written again with those fields zero, and the same DEF then
# gives the same checksum.
import pya

layout = pya.Layout()
layout.read(in_file)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
