import json
import pathlib
import sys

design_path = pathlib.Path(sys.argv[1]).resolve()
project_dir = pathlib.Path(__file__).resolve().parent.parent
design = json.loads(design_path.read_text())
print(" ".join(str(project_dir / name) for name in design["files"]))
