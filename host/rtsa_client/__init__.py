from .client import (BadAddressError, BusyError, Client, DeviceError, DeviceTimeout, DomainInResetError,
                     NoRecordError, SessionLost, StatusError, Timers)

__all__ = ["BadAddressError", "BusyError", "Client", "DeviceError", "DeviceTimeout", "DomainInResetError",
           "NoRecordError", "SessionLost", "StatusError", "Timers"]
