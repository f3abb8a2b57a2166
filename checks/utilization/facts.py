import pathlib


class FactsError(Exception):
    pass


def read_facts(path):
    """Figures and macro outlines from a file that layout_facts.tcl wrote."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise FactsError(f"no facts file {path}")
    figures, macros = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words and words[0] == "macro" and len(words) == 7:
                macros.append((words[1], words[2], *map(float, words[3:])))
            elif len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise FactsError(f"{path}:{number}: unread line {line!r}")
    if figures.get("complete") != 1:
        raise FactsError(f"{path} is incomplete")
    return figures, macros


def figure(figures, key, path):
    if key not in figures:
        raise FactsError(f"{path} has no {key}")
    return figures[key]
