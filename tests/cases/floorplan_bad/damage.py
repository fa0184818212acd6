import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


def replace_once(pattern, replacement, text, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damage: no {what} found in {source}")
    return changed


# A mirrored macro turned upright, so that its pins face away from its partner
text = replace_once(r"^(\s*- \S+u_macro fakeram_256x128 \+ (?:FIXED|PLACED) \( [\d-]+ [\d-]+ \)) FN ;",
                    r"\1 N ;", text, "mirrored macro")

# A data pin moved from the south edge to the north edge
die_top = re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text, re.M).group(1)
text = replace_once(r"^(\s*- rd0_out_data\[5\] .*\n(?:.*\n)*?\s*\+ (?:FIXED|PLACED) \( \S+) \S+ \) N ;",
                    rf"\1 {int(die_top) - 19} ) S ;", text, "pin rd0_out_data[5]")

# A buffer moved into the halo beside the first macro column
text = replace_once(r"^(\s*- \S+ BUFx\S+ \+ PLACED \() [\d-]+ [\d-]+ (\) \S+ ;)",
                    r"\g<1> 16800 50220 \2", text, "placed buffer")

# One scan link cut, by taking an SI pin off its net
nets = text.index("\nNETS ")
text = text[:nets] + replace_once(r" \( \S+ SI \)", "", text[nets:], "scan input pin")

with open(target, "w") as handle:
    handle.write(text)
