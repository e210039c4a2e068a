# ============================================================================
# save_layout.py
# Small layout picture of a placed level, from its DEF
# ============================================================================

import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ["IMAGE_WIDTH"]), int(os.environ["IMAGE_HEIGHT"]))
