# ============================================================================
# routed_image.py
# Picture of the routed edec from its GDS
# ============================================================================

import os
import sys

import klayout.lay as lay

gds   = sys.argv[1]
image = sys.argv[2]
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1000)
print(f"routed image: {image}")
