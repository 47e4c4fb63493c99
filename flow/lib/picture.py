import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_options import lefdef_options

view = pya.LayoutView()
view.load_layout(layout, lefdef_options(tech, lefs.split()), "", True)
view.load_layer_props(layer_props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(int(width) * 0.8))
