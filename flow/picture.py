"""Layout picture of a level's GDS, with the kit's layer colours, for the documents."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="layer properties file (.lyp)")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--height", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.width, args.height)
