# Model tests
