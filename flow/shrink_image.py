import pya

# An indexed palette keeps the committed picture near 100 kB.
image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError(f"shrink_image.py: cannot write {target}")
