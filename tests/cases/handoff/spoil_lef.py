# Writes a copy of the lane's abstract with four faults that the abstract
# check must find: rx_clk on M4, sample_valid left out, no M3 obstruction
# and a SIZE one row too high.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

clock = text.index("  PIN rx_clk\n")
text = text[:clock] + text[clock:].replace("LAYER M5 ;", "LAYER M4 ;", 1)
text = re.sub(r"  PIN sample_valid\n.*?  END sample_valid\n", "", text, flags=re.S)
text = re.sub(r"    LAYER M3 ;\n     RECT [^;]*;\n", "", text)
text = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda match: f"SIZE {match.group(1)} BY {float(match.group(2)) + 0.27:.3f} ;", text)

with open(target, "w") as handle:
    handle.write(text)
