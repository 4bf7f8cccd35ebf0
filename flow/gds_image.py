import os
import sys

import klayout.lay as klay

gds, image = sys.argv[1], sys.argv[2]
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)
