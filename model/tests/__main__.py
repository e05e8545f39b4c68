# Model test runner

import pathlib
import sys
import time
import unittest

start = time.monotonic()
suite = unittest.defaultTestLoader.discover(str(pathlib.Path(__file__).parent),
                                            top_level_dir=str(pathlib.Path(__file__).parents[2]))
result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
print(f"model tests: {result.testsRun} run, {len(result.failures) + len(result.errors)} failed, "
      f"{time.monotonic() - start:.1f} s", flush=True)
sys.exit(0 if result.wasSuccessful() else 1)
