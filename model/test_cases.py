import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")


class GeneratedCasesTest(unittest.TestCase):
    """The committed cases are exactly what the generator writes now."""

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--out", folder],
                           check=True, stdout=subprocess.DEVNULL)
            names = sorted(name for name in os.listdir(folder))
            self.assertTrue(names)
            for name in names:
                committed = os.path.join(CASES_DIR, name)
                self.assertTrue(os.path.exists(committed), "%s is missing from tests/cases" % name)
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), committed, shallow=False),
                                "%s differs from the generator's output" % name)


if __name__ == "__main__":
    unittest.main()
