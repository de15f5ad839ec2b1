import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: klayout -zz -r scripts/layout_image.py -rd layout=FILE.def|FILE.gds -rd image=FILE.png [-rd width=PIXELS]
platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
lef_dir = os.path.join(platform, 'lef')
lefs = [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')]
lefs += [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
         if name.endswith('.lef') and not name.startswith('asap7_tech')]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(layout, options, True)
view.max_hier()

# power mesh and cell internals would hide the placement
for layer in view.each_layer():
    name = layer.source
    if any(token in name for token in ('M8', 'M9', 'V8', 'V7', 'VIA8', 'VIA7')):
        layer.visible = False

view.zoom_fit()
pixels = int(globals().get('width', 1600))
view.save_image(image, pixels, pixels // 2)
if not os.path.exists(image):
    sys.exit('layout_image: no image written')
print(f'layout_image: wrote {image}')
