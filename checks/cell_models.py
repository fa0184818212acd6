import pathlib
import re
import sys

# The kit ships behavioural models for its RVT cells only. The other thresholds have the same functions,
# so the models are written once more under each threshold's suffix. The primitives they share are
# guarded by the kit's own ifdefs and come out once.
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
if not files:
    sys.exit(f"cell_models: no RVT models in {source}")

text = "\n".join(path.read_text() for path in files)
empty = (source / "empty.v").read_text()
models = []
for suffix in ("R", "L", "SL"):
    models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text + "\n" + empty))

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(models))
print(f"cell_models: {len(files)} files, {len(re.findall(r'^module ', text, re.M))} cells for each of R, L and SL in {target}")
