import argparse

from PIL import Image

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True, help="a layout picture of the flow")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# SCALE
# The flow draws cells only at a fine resolution, so the small picture is scaled down from its picture.
picture = Image.open(arguments.image).convert("RGB")
height = round(picture.height * arguments.width / picture.width)
picture.resize((arguments.width, height), Image.LANCZOS).quantize(colors=64).save(arguments.out, optimize=True)
