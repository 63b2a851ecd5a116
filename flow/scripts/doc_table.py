import re


def replace_block(path, name, lines):
    """Put lines between the comments '.. NAME begin' and '.. NAME end' of a document."""
    with open(path) as document:
        text = document.read()
    begin = f".. {name} begin\n"
    end = f".. {name} end\n"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise SystemExit(f"{path} has no block '{name}'")
    block = begin + "\n" + "\n".join(lines) + "\n\n" + end
    text = pattern.sub(lambda match: block, text, count=1)
    with open(path, "w") as document:
        document.write(text)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + str(cell) if str(cell) else ("   * -" if first else "     -"))
            first = False
    return lines
