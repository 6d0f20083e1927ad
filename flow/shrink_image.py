# Picture shrink
import pya

picture = pya.QImage(source)
small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
