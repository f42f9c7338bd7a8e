# Drop a pin label and move a cell
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# Drop the label of beam_data[0]
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(kdb.Shapes.STexts)):
        if shape.text_string == "beam_data[0]":
            print(f"dropped the label {shape.text_string} on {layout.get_info(index)}")
            shape.delete()

# Move the first placed cell one site to the east
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        print(f"moved {instance.cell.name} from {instance.trans.disp}")
        instance.transform(kdb.Trans(480, 0))
        break

layout.write(target)
