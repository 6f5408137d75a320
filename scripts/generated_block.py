# =============================================================================
# generated_block.py : rewrite a marked table in a document
# =============================================================================

import re
from pathlib import Path


def replace_block(doc, name, command, table):
    """Put TABLE between the begin and end comments named NAME in DOC."""
    doc = Path(doc)
    text = doc.read_text()
    pattern = re.compile(rf"^\.\. begin generated {re.escape(name)}\b.*?^\.\. end generated {re.escape(name)}\n",
                         re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{doc} has {len(found)} blocks marked '.. begin generated {name}', not 1")

    # The table is set off by blank lines, so that it stays a table of its
    # own and the comments stay comments.
    block = (f".. begin generated {name}: written by {command}, do not edit\n\n"
             f"{table}\n\n.. end generated {name}\n")
    doc.write_text(pattern.sub(lambda _: block, text))
