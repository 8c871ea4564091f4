import sys

import klayout.db as db

# Shared by the project's checks of the filled GDS (fill_density.py, fill_keepout.py). Each exits 0 on a pass, 1 on
# a miss and 2 where it can't run, so that a check that could not read its input is never taken for a pass.


def cannot_run(name, message):
    print(f"{name}: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_top(name, path, top_name=None):
    """The layout of a GDS and its top cell, or the named cell."""
    layout = db.Layout()
    try:
        layout.read(path)
        top = layout.cell(top_name) if top_name else layout.top_cell()
    except Exception as error:
        cannot_run(name, error)
    if top is None:
        cannot_run(name, f"no top cell in {path}")
    return layout, top


def finish(lines, report, failures):
    """Prints the report, writes it where asked, and exits 1 on any miss."""
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


def run(name, main):
    """Runs a check's main; a crash exits with 2 too, never as a miss or a pass."""
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        cannot_run(name, error)
