# =============================================================================
# flow_settings.py : flow settings read from flow/settings.tcl
# =============================================================================

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_settings(names):
    """The named variables of flow/settings.tcl, each as one line of text."""
    script = "source flow/settings.tcl\n" + "".join(
        f'puts "{name}\\t[regsub -all {{\\s+}} [string trim [set ::{name}]] " "]"\n'
        for name in names)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True,
                            cwd=ROOT, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()
