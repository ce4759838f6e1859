"""Logic functions of the kit's standard cells, read from Liberty, for
bit-parallel simulation of netlist cones."""

import glob
import gzip
import re


def read_functions(library_dir):
    """{cell: {output pin: function text}} from every Liberty file there."""
    functions = {}
    for path in sorted(glob.glob(library_dir + "/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    """A Python expression over the input pins' values, with m the mask."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", expression)
    return compile("(%s) & m" % expression, text, "eval")
