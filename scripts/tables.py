import re
import textwrap


def simple_table(header, rows):
    """A reStructuredText simple table whose columns of figures are right-aligned."""
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    figures = [all(re.fullmatch(r"[-+]?[0-9.]+( \(\d+\))?", str(cell)) for cell in column[1:]) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{cell:>{width}}" if figure else f"{cell:<{width}}"
                 for cell, width, figure in zip(row, widths, figures)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=100)


def heading(title, underline="-"):
    return f"{title}\n{underline * len(title)}"
