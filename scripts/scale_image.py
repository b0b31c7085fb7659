# Smaller copy of a flow picture for the run records: klayout -zz -r scripts/scale_image.py -rd src=X -rd dst=Y
import pya

image = pya.QImage(src)
small = image.scaledToWidth(600, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.save(dst, "PNG")
