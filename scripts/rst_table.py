"""reStructuredText tables for the generated pages"""


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for entries in [header] + rows:
        for position, entry in enumerate(entries):
            lines.append(f"   {'*' if position == 0 else ' '} - {entry}")
    return lines
