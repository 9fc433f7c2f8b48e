import sys

# usage: plant_fault.py FILE ORIGINAL FAULTY, with \n for a line break in either text
path, original, faulty = (argument.replace("\\n", "\n") for argument in sys.argv[1:])
text = open(path).read()
if text.count(original) != 1:
    sys.exit("planted fault does not apply once: " + original)
open(path, "w").write(text.replace(original, faulty))
