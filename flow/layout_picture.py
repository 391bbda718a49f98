# ============================================================================
# layout_picture.py
# PNG picture of a placed or routed level from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    kit = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    lefs = [os.path.join(kit, 'asap7_tech_1x_201209.lef')]
    lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit))
             if name.startswith('asap7sc7p5t_28_') or name == 'fakeram_256x128.lef']
    lefs += sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = layout.top_cell()
    view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width()) if box.width() > 0 else width
    view.save_image(png_file, width, max(height, 100))


if __name__ == '__main__':
    main()
