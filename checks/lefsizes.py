"""Sizes and classes of the cells, macros and sites in a set of LEF files."""


def read_lefs(paths):
    """Return {macro: (class, width, height)} and {site: (width, height)}, in um."""
    macros, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            name = group = kind = size = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "END" and words[1:2] == [name]:
                    if group == "SITE" and size:
                        sites[name] = size
                    elif group == "MACRO" and size:
                        macros[name] = (kind or "", *size)
                    name = None
                elif len(words) > 1 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                    name, group, kind, size = words[1], words[0], None, None
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
    return macros, sites
