import os

# numpy's BLAS threads only spin in this model, so keep one to stay within the thread budget
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
