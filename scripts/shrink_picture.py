# Layout picture for the README
# Run as: klayout -zz -rd source=FILE -rd target=FILE -r scripts/shrink_picture.py

import pya

image = pya.QImage(source)
small = image.scaledToWidth(720, pya.Qt.SmoothTransformation)
if not small.save(target, "PNG"):
    raise RuntimeError(f"could not write {target}")
print(f"picture: {target}, {small.width()} x {small.height()}")
