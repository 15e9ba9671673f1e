# Markers of the router's check report (drt::check_drc -output_file)
import re

PATTERN = re.compile(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                     r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(path, units):
    """Each marker as (kind, net names, box in database units, layer name).

    A report with a marker that does not parse stops the caller."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for kind, sources, *corners, layer_name in PATTERN.findall(text):
        names = [source[4:] for source in sources.split() if source.startswith("net:")]
        box = [int(round(float(value) * units)) for value in corners]
        found.append((kind, names, box, layer_name))
    if len(found) != text.count("violation type:"):
        raise SystemExit(f"{path}: {len(found)} markers parse, of {text.count('violation type:')}")
    return found
