"""Bit-exact reference model of Butwalo-MVC."""

from . import compositor, formats, window

__all__ = ["compositor", "formats", "window"]
