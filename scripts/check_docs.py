import sys

import docutils.core
import docutils.utils


def main(paths):
    if not paths:
        print("no documents given")
        return 1
    status = 0
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        try:
            docutils.core.publish_doctree(text, source_path=path,
                                          settings_overrides={"halt_level": 2, "report_level": 2})
        except docutils.utils.SystemMessage as message:
            print(f"{path}: {message}")
            status = 1
            continue
        print(f"{path}: clean")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
