import pya

# pin shapes of the top cell on each routing layer, from the pin datatype
# (16) to drawing (20); the kit's rule deck reads only drawing as metal
layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for name, number in layers.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    raise RuntimeError("no pin shapes in the top cell of " + input)
layout.write(output)
print("pin_shapes: %d pin shapes copied to drawing in %s" % (copied, top.name))
