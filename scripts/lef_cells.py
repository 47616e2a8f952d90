import glob
import os


class LefError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        """Taps, fill and decap: no logic, left out of cell counts."""
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or (self.kind or "").startswith("ENDCAP")


def read_lef_cells(lef_dir):
    """Cells by name, and site sizes by name, from every LEF file of a folder."""
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise LefError(f"no LEF files in {lef_dir}")
    cells, sites = {}, {}
    for path in paths:
        cell = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and cell is None:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO" and len(words) == 2:
                    cell, pin = Cell(words[1]), None
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == cell.name:
                    cell = pin = None
                elif words[0] == "CLASS" and pin is None and cell.kind is None:
                    cell.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    cell.width, cell.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for cell in cells.values():
        if cell.width is None:
            raise LefError(f"LEF macro {cell.name} has no SIZE")
    return cells, sites
