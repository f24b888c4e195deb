"""Structural Verilog netlists and Liberty pin directions, for the project's own checks."""
import re
from pathlib import Path


def liberty_cells(paths):
    """{cell: {"pins": {pin: direction}, "ff": bool, "latch": bool, "gate": bool, "function": {pin: text}}}."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name, start = match[1], match.end()
            depth, pos = 1, start
            while depth and pos < len(text):
                char = text[pos]
                depth += (char == "{") - (char == "}")
                pos += 1
            body = text[start:pos]
            info = {"pins": {}, "function": {},
                    "ff": bool(re.search(r"\bff\s*\(", body)),
                    "latch": bool(re.search(r"\blatch\s*\(", body)),
                    "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                info["pins"][pin[1]] = direction[1] if direction else "input"
                if function:
                    info["function"][pin[1]] = function[1].strip()
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                info["pins"][bus[1]] = direction[1] if direction else "input"
            cells[name] = info
    return cells


def _name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def instances(path):
    """[(cell, instance, {pin: net})] of the netlist's instances, escaped names resolved."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = []
    pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?|\s*)\)\s*;", re.S)
    for match in pattern.finditer(text):
        cell, inst, body = match[1], _name(match[2]), match[3]
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.\s*([\w$]+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin[1]] = _name(pin[2]) if pin[2] else ""
        found.append((cell, inst, pins))
    return found


def assigns(path):
    """{left: right} of plain net assignments."""
    text = Path(path).read_text(errors="replace")
    return {_name(left): _name(right) for left, right in
            re.findall(r"\bassign\s+(\\\S+\s|[\w$\[\]\.]+)\s*=\s*(\\\S+\s|[\w$\[\]\.']+)\s*;", text)}
