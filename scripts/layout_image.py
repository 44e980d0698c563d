# ----------------------------------------------------------------------------
# layout_image.py - small PNG of a zts layout for the documents
# ----------------------------------------------------------------------------

# Usage: klayout -zz -rd in_file=X.def|X.gds -rd tech_file=klayout.lyt
#        -rd out_file=X.png [-rd width=900] -r scripts/layout_image.py

import pya

width = int(globals().get("width", "900"))

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

view = pya.LayoutView()
view.load_layout(in_file, options, True)
view.max_hier()
view.zoom_fit()

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
print("layout_image.py: wrote %s (%d x %d)" % (out_file, width, height))
