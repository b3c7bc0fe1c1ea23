#!/usr/bin/env python3
"""Parse every reStructuredText document with docutils and fail on any warning or error."""
import glob
import io
import sys

import docutils.core

failed = False
paths = sorted(glob.glob("doc/*.rst"))
if not paths:
    sys.exit("check_docs: no documents found in doc/")
for path in paths:
    messages = io.StringIO()
    with open(path) as handle:
        docutils.core.publish_doctree(handle.read(), source_path=path,
                                      settings_overrides={"warning_stream": messages, "report_level": 2,
                                                          "halt_level": 5})
    if messages.getvalue():
        failed = True
        print(messages.getvalue().rstrip())
print(f"check_docs: {len(paths)} documents, {'problems found' if failed else 'clean'}")
sys.exit(1 if failed else 0)
