# ------------------------------------------------------------------
# operators.py  Fixed list of fault operators
# ------------------------------------------------------------------
import re

# operator names are part of the table, never rename one
RELATIONAL = {"<=": ">=", ">=": "<=", "<": ">", ">": "<"}
RELATIONAL_PATTERN = re.compile(r"(?<![<>=!-])(<=|>=|<|>)(?![<>=])")
SIGN_PATTERN = re.compile(r"(?<=[\w)\]] )([+-])(?= [\w(])")
NUMBER_PATTERN = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")
BOOLEAN_PATTERN = re.compile(r"\b(and|or)\b|(&&|\|\|)")
MINMAX_PATTERN = re.compile(r"\b(min|max)\(|(-max|-min)\b|\b(posedge|negedge)\b")


def _relational(text):
    return RELATIONAL_PATTERN.sub(lambda m: RELATIONAL[m.group(1)], text, count=1)


def _sign(text):
    return SIGN_PATTERN.sub(lambda m: "-" if m.group(1) == "+" else "+", text, count=1)


def _number(text, step, factor):
    """The first number moved: an integer by step, a decimal times factor."""
    def moved(match):
        value = match.group(1)
        if "." in value:
            return repr(float(value) * factor)
        return str(int(value) + step)
    return NUMBER_PATTERN.sub(moved, text, count=1)


def _scale(text):
    return _number(text, 1, 2.0)


def _decrement(text):
    return _number(text, -1, 0.5)


def _boolean(text):
    swap = {"and": "or", "or": "and", "&&": "||", "||": "&&"}
    return BOOLEAN_PATTERN.sub(lambda m: swap[m.group(0)], text, count=1)


def _minmax(text):
    swap = {"min(": "max(", "max(": "min(", "-max": "-min", "-min": "-max",
            "posedge": "negedge", "negedge": "posedge"}
    return MINMAX_PATTERN.sub(lambda m: swap[m.group(0)], text, count=1)


def _delete(text):
    return ""


OPERATORS = {
    "relational": _relational,
    "sign": _sign,
    "constant": _scale,
    "decrement": _decrement,
    "boolean": _boolean,
    "minmax": _minmax,
    "delete": _delete,
}


def skip_line(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith(("#", "//", '"""', "import ", "from ", "@")):
        return True
    return False


def applicable(name, path, text):
    if name == "delete":
        # whole statements only, in Tcl or SDC settings
        return path.endswith((".sdc", ".tcl", ".mk")) and not text.rstrip().endswith(("{", "\\", "}"))
    if name == "relational" and ("->" in text or "=>" in text or "<<" in text or ">>" in text):
        return False
    mutated = OPERATORS[name](text)
    return mutated != text
